# Floorplan and scan check

set level $::env(LEVEL)
set project_root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_root $project_root/build
if {[info exists ::env(BUILD_ROOT)]} {
  set build_root [file normalize $::env(BUILD_ROOT)]
}
set build_dir $build_root/$level
set def_file $build_dir/3_place.def
if {[file exists $build_dir/final.def]} {
  set def_file $build_dir/final.def
}
if {[info exists ::env(DEF)]} {
  set def_file [file normalize $::env(DEF)]
}
source $project_root/flow/$level/settings.tcl

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok: $message"
}

# Read the placed level
puts "check: $level from $def_file"
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_64x256.lef
if {$level eq "hdrcache"} {
  read_lef $build_root/hdr_slice/views/hdr_slice.lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
proc um {value} {
  global units
  return [expr {$value / $units}]
}

# Routing layers
set layer_goal [dict get {hdr_slice M6 hdrcache M7} $level]
if {$top_routing_layer ne $layer_goal} {
  fail "the flow routes up to $top_routing_layer, the level may use up to $layer_goal"
} else {
  pass "the flow routes up to $top_routing_layer"
}
set top_level [[$tech findLayer $layer_goal] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
if {$high_pins + $high_wires > 0} {
  fail "$high_pins signal pins and $high_wires signal nets above $layer_goal"
} else {
  pass "no signal pin or wire above $layer_goal"
}

# Cells, macros and rows
set macros {}
set cell_area 0.0
set plain_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($units * $units)}]
  }
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain_flops [$inst getName]
  } elseif {[string match SDF* $name]} {
    lappend scan_flops $inst
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / ($units * $units)}]
}
if {$row_area == 0.0} {
  fail "no placement rows"
  set row_area 1.0
}
set placed_utilization [expr {100.0 * $cell_area / $row_area}]

# Utilization
if {$level eq "hdr_slice"} {
  set report $build_dir/reports/2_2_scan.util.rpt
  if {[info exists ::env(UTIL_REPORT)]} {
    set report $::env(UTIL_REPORT)
  }
  if {![file exists $report]} {
    fail "no floorplan utilization report $report"
  } else {
    set start [lindex [regexp -inline {utilization_pct ([\d.]+)} [exec cat $report]] 1]
    if {$start eq "" || abs($start - 100.0 * $target_utilization) > 1.0} {
      fail "the floorplan starts at $start% utilization, the target is [expr {100.0 * $target_utilization}]%"
    } else {
      pass "the floorplan starts at $start% utilization"
    }
  }
  if {$placed_utilization > 80.0} {
    fail [format "placed utilization %.1f%% leaves too little room for the tree and hold buffers (at most 80%%)" $placed_utilization]
  } else {
    pass [format "placed utilization %.1f%%" $placed_utilization]
  }
} else {
  pass [format "placed utilization of the top's rows %.1f%%" $placed_utilization]
}

# Keep-outs: no cell and no row within a macro's halo
set halo [expr {round($macro_halo * $units)}]
set intruders 0
set crossed_rows 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
  foreach row [$block getRows] {
    set cell [$row getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr crossed_rows
    }
  }
}
if {$intruders + $crossed_rows > 0} {
  fail "$intruders cells and $crossed_rows rows inside the $macro_halo um halos"
} else {
  pass "halos of $macro_halo um around [llength $macros] macros are free"
}

# Edge of a port's pin
proc pin_edge {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    [list north [expr {[$die yMax] - $y}]] [list south [expr {$y - [$die yMin]}]] \
    [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]]]
  return [list [lindex [lsort -integer -index 1 $distances] 0 0] $x $y]
}

# Sides and bit order of the pins, by rules of pattern, edge and stretch
proc check_pins {rules} {
  set block [ord::get_db_block]
  set wrong {}
  set disorder {}
  set buses [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0} {
      lappend wrong "$name (no pin)"
      continue
    }
    lassign [pin_edge $bterm] edge x y
    set matched 0
    foreach rule $rules {
      lassign $rule pattern want low high
      if {[regexp "^$pattern\$" $name]} {
        set matched 1
        set along [expr {$edge in {north south} ? $x : $y}]
        if {$edge ne $want || $along < $low || $along > $high} {
          lappend wrong "$name ($edge)"
        }
        break
      }
    }
    if {!$matched} {
      lappend wrong "$name (no rule)"
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus [list $bit [expr {$edge in {north south} ? $x : $y}]]
    }
  }
  dict for {bus bits} $buses {
    set previous ""
    foreach item [lsort -integer -index 0 $bits] {
      set position [lindex $item 1]
      if {$previous ne "" && $position <= $previous} {
        lappend disorder $bus
        break
      }
      set previous $position
    }
  }
  if {[llength $wrong] > 0} {
    fail "[llength $wrong] pins off their edge or stretch, such as [lrange $wrong 0 4]"
  } else {
    pass "every pin on its edge"
  }
  if {[llength $disorder] > 0} {
    fail "buses out of bit order: [lrange $disorder 0 5]"
  } else {
    pass "buses in bit order along their edges"
  }
}

set all [list [$die xMin] [$die xMax]]
set die_mid [expr {([$die xMin] + [$die xMax]) / 2}]
set tenth [expr {[$die dx] / 10}]

if {$level eq "hdr_slice"} {
  # Banks: 0 and 1 west and mirrored, 2 and 3 east at R0, on tracks
  set bank_rules {0 {west MY low} 1 {west MY high} 2 {east R0 high} 3 {east R0 low}}
  set found 0
  foreach macro $macros {
    if {![regexp {bank\D*(\d)} [$macro getName] -> index]} {
      fail "macro [$macro getName] is no bank"
      continue
    }
    incr found
    lassign [dict get $bank_rules $index] side orientation height
    set box [$macro getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set is_side [expr {$side eq "west" ? $center_x < $die_mid : $center_x > $die_mid}]
    set is_height [expr {$height eq "low" ? $center_y < [$die yMax] / 2 : $center_y > [$die yMax] / 2}]
    if {[$macro getOrient] ne $orientation || !$is_side || !$is_height} {
      fail "bank $index is [$macro getOrient] at [um [$box xMin]] [um [$box yMin]], wanted $orientation on the $side side"
    } elseif {[$box yMin] % 48 != 0} {
      fail "bank $index is off the M4 tracks"
    } else {
      pass "bank $index $orientation on the $side side"
    }
  }
  if {$found != 4} {
    fail "$found banks, not 4"
  }

  # Pins: requests and responses north, fill, commit, acknowledgements and
  # the rest south, clock and reset within a tenth of the middle
  set middle_low [expr {$die_mid - $tenth}]
  set middle_high [expr {$die_mid + $tenth}]
  check_pins [list \
    [list {(req|rsp)_.*} north {*}$all] \
    [list {(clk|reset)} south $middle_low $middle_high] \
    [list {(fill|cmt|ack|evt)_.*|cfg_enable|scan_en|test_mode} south {*}$all] \
    [list {scan_in\[\d+\]} west 0 [$die yMax]] \
    [list {scan_out\[\d+\]} east 0 [$die yMax]]]
} else {
  # Slices: R0, west to east, channels of at most 12 um, aspect 6:1 to 7:1
  set slices {}
  foreach macro $macros {
    if {[regexp {^u_slice(\d)$} [$macro getName] -> index]} {
      lappend slices [list $index $macro]
    }
  }
  set slices [lsort -integer -index 0 $slices]
  if {[llength $slices] != 8} {
    fail "[llength $slices] slices, not 8"
  }
  set previous ""
  set spans {}
  foreach item $slices {
    lassign $item index macro
    set box [$macro getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
    if {[$macro getOrient] ne "R0"} {
      fail "u_slice$index is [$macro getOrient], not R0"
    }
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [$previous xMax]}]]
      if {$gap <= 0 || $gap > 12.0} {
        fail "the channel west of u_slice$index is $gap um"
      }
      if {[$box yMin] != [$previous yMin]} {
        fail "u_slice$index is not in the row"
      }
    }
    set previous $box
  }
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {$aspect < 6.0 || $aspect > 7.0} {
    fail [format "outline %.1f x %.1f um has an aspect of %.2f" [um [$die dx]] [um [$die dy]] $aspect]
  } else {
    pass [format "outline %.1f x %.1f um, aspect %.2f, slices in order with channels up to 12 um" \
      [um [$die dx]] [um [$die dy]] $aspect]
  }

  # Pins: thread ports above their slice, packet-buffer ports under slices
  # 2j and 2j+1, the rest west
  set rules {}
  for {set i 0} {$i < 8 && $i < [llength $spans]} {incr i} {
    lappend rules [list "thr${i}_.*" north {*}[lindex $spans $i]]
  }
  for {set j 0} {$j < 4 && 2 * $j + 1 < [llength $spans]} {incr j} {
    lappend rules [list "pbr${j}_.*" south {*}[lindex $spans [expr {2 * $j}]]]
    lappend rules [list "pbw${j}_.*" south {*}[lindex $spans [expr {2 * $j + 1}]]]
  }
  lappend rules [list {s_axi_.*|clk|axi_clken|rst_n|axi_rst_n|scan_.*|test_mode} west 0 [$die yMax]]
  check_pins $rules
}

# Scan: no plain flip-flop, and every scan flip-flop on one chain from
# scan_in[k] to scan_out[k]
if {[llength $plain_flops] > 0} {
  fail "[llength $plain_flops] registers without scan, such as [lrange $plain_flops 0 2]"
} else {
  pass "[llength $scan_flops] registers, all scan flip-flops"
}

# Next chain elements behind a net, through buffers and inverters
proc chain_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] == 0} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {$master eq "hdr_slice" && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      lappend found [list slice $inst $bit]
    } elseif {[regexp {^(BUF|INV|HB)} $master] && $depth < 64} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
      lappend found [list port $bit]
    }
  }
  return $found
}

# Every scan enable pin hangs on scan_en, through its buffer tree, with the
# same polarity
proc enable_pins {net depth inverted} {
  set found [list 0 0]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] == 0} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SE"} {
      lset found $inverted [expr {[lindex $found $inverted] + 1}]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && $depth < 64} {
      set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lassign [enable_pins [$out getNet] [expr {$depth + 1}] $flip] plain flipped
          set found [list [expr {[lindex $found 0] + $plain}] [expr {[lindex $found 1] + $flipped}]]
        }
      }
    }
  }
  return $found
}
set enable_port [$block findBTerm scan_en]
set enabled {0 0}
if {$enable_port ne "NULL"} {
  set enabled [enable_pins [$enable_port getNet] 0 0]
}
if {[lindex $enabled 0] != [llength $scan_flops]} {
  fail "scan_en reaches [lindex $enabled 0] of [llength $scan_flops] scan flip-flops, [lindex $enabled 1] inverted"
} else {
  pass "scan_en reaches every scan flip-flop"
}

# No clock gate keeps its scan enable tied low, or shift would stop its registers
set gates 0
set gates_on_tie 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    incr gates_on_tie
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      incr gates_on_tie
    }
  }
}
if {$gates_on_tie > 0} {
  fail "$gates_on_tie of $gates clock gates have their scan enable tied or open"
} else {
  pass "no clock gate of $gates has its scan enable tied"
}

set on_chain [dict create]
set chains_found 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no scan_in\[$k\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set slices_passed {}
  set end ""
  while {1} {
    set loads [chain_loads $net 0]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads on [$net getName]"
      break
    }
    set load [lindex $loads 0]
    switch [lindex $load 0] {
      flop {
        set inst [lindex $load 1]
        if {[dict exists $on_chain [$inst getName]]} {
          set end "a loop at [$inst getName]"
          break
        }
        dict set on_chain [$inst getName] $k
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set end "an open QN at [$inst getName]"
          break
        }
      }
      slice {
        lassign $load kind inst bit
        lappend slices_passed [$inst getName]
        set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
        if {$net eq "NULL"} {
          set end "an open scan_out at [$inst getName]"
          break
        }
      }
      port {
        set end "scan_out\[[lindex $load 1]\]"
        break
      }
    }
  }
  if {$end ne "scan_out\[$k\]"} {
    fail "chain $k from scan_in\[$k\] ends at $end after $length flip-flops"
  } else {
    incr chains_found
    set through [expr {[llength $slices_passed] > 0 ? ", through [llength $slices_passed] slices" : ""}]
    pass "chain $k: $length flip-flops$through"
  }
}
set stray [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {$stray > 0} {
  fail "$stray scan flip-flops on no chain"
} elseif {$chains_found == $scan_chains} {
  pass "every scan flip-flop on a chain"
}

if {$failures > 0} {
  puts "check: $level FAILED ($failures)"
  exit 1
}
puts "check: $level passed"
