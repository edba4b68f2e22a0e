# Clock tree helpers

# Take the clock pins of the SRAMs off their net before the tree is built.
# The tree builder would give them a macro tree of their own, clocked well
# ahead of the registers that feed them. Returns {instance net} pairs.
proc detach_macro_clocks {master_pattern} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] has no clock"
    }
    lappend detached [list [$inst getName] [$net getName]]
    $pin disconnect
  }
  puts "Macro clocks: [llength $detached] pins taken off the tree"
  return $detached
}

# Registers whose outputs reach the inputs of an instance through logic, up
# to a depth of a few cells
proc feeding_registers {inst} {
  set found [dict create]
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen [dict create]
  for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin ne "NULL"} {
          dict set found [$driver getName] $driver
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $found]
}

# A clock net is free when no clock gate lies between it and the clock port
proc free_clock_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Hang each SRAM on the tree at the level of the registers that feed it. A
# buffer beside the driver of those registers' leaf buffer is driven from
# the same net, so the macro is clocked with its registers. The buffer stands
# by its driver, not by the macro, because that driver can lie 150 um away
# and its slew would suffer from the long wire; the buffer drives that wire
# instead. It is stronger than a leaf buffer, because the macro's clock pin
# alone loads it with 25 fF. Where the feeding registers
# sit behind a clock gate, the free leaf nearest the pin serves instead,
# because the macro itself must never be gated.
proc attach_macro_clocks {detached buffer_master} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # Leaf nets of registers with no clock gate above them
  set leaf_nets {}
  foreach net [$block getNets] {
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
          && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0 && [free_clock_net $net]} {
      lappend leaf_nets $net
    }
  }

  set index 0
  foreach item $detached {
    lassign $item inst_name old_net
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] ok pin_x pin_y

    # Candidate leaves: those of the feeding registers, else every free leaf
    set candidates {}
    foreach register [feeding_registers $inst] {
      set net [[$register findITerm CLK] getNet]
      if {$net ne "NULL" && [lsearch -exact $leaf_nets $net] >= 0} {
        lappend candidates $net
      }
    }
    set how "its feeding registers"
    if {[llength $candidates] == 0} {
      set candidates $leaf_nets
      set how "the nearest free leaf"
    }

    # The leaf whose buffer stands nearest the pin
    set leaf_buffer ""
    set best_distance ""
    foreach net [lsort -unique $candidates] {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] ok x y
          set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set leaf_buffer [$iterm getInst]
          }
        }
      }
    }
    if {$leaf_buffer eq ""} {
      error "no free leaf for $inst_name"
    }

    # A sibling of that leaf buffer, beside the parent net's driver
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set driver_location ""
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_location [[$iterm getInst] getLocation]
      }
    }
    if {$driver_location eq ""} {
      error "the clock net [$parent getName] of $inst_name has no driver"
    }
    lassign $driver_location driver_x driver_y
    $buffer setLocation [expr {$driver_x + 2 * $units}] $driver_y
    $buffer setPlacementStatus PLACED
    puts "Macro clocks: $inst_name on a copy of [$leaf_buffer getName], from $how"
    incr index
  }
}

# Insertion delay and skew of the clocks at every corner, with the latest
# register clock pin of any corner
proc report_tree {file} {
  set out [open $file w]
  set late ""
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDF* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set high [get_property $pin arrival_max_rise]
    if {$high ne ""} {
      set late [expr {$late eq "" ? $high : max($late, $high)}]
    }
  }
  if {$late ne ""} {
    puts $out [format "Insertion: latest register clock pin at %.1f ps" $late]
  }
  close $out
  foreach scene [sta::scenes] {
    set name [$scene name]
    report_clock_latency -scenes $name >> $file
    report_clock_skew -scenes $name >> $file
    report_clock_skew -hold -scenes $name >> $file
  }
  puts [exec cat $file]
}

# Arrival of the clock at each slice's clock pin, early and late over the
# corners
proc report_slice_clocks {file} {
  set out [open $file w]
  foreach object [get_pins u_slice*/clk] {
    set pin [get_full_name $object]
    set line [format "%-14s early %6.1f late %6.1f ps" $pin \
      [get_property $object arrival_min_rise] [get_property $object arrival_max_rise]]
    puts $line
    puts $out $line
  }
  close $out
}

# Lay the guides of each trunk leg, a net from one trunk buffer to the next,
# straight along its height on the trunk layer, with a stack of layers over
# each pin. The global router leaves the trunk on the lower layers wherever
# the band is crowded, and the detailed router keeps to these guides. Legs
# that are wired already get guides over their wires.
proc guide_trunk {pattern layer_name rule} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $layer_name] getRoutingLevel]
  set legs 0
  foreach net [$block getNets] {
    if {![string match $pattern [$net getName]]} {
      continue
    }
    set pins {}
    set trunk_only 1
    foreach iterm [$net getITerms] {
      if {![string match $pattern [[$iterm getInst] getName]]} {
        set trunk_only 0
      }
      lappend pins $iterm
    }
    if {!$trunk_only} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      guide_wire $net
      incr legs
      continue
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }

    # Gcell size from the router's own guides
    set gcell ""
    foreach guide $guides {
      set box [$guide getBox]
      set size [expr {min([$box dx], [$box dy])}]
      set gcell [expr {$gcell eq "" ? $size : min($gcell, $size)}]
    }
    foreach guide $guides {
      odb::dbGuide_destroy $guide
    }

    # A stack over every pin, and one span on the trunk layer
    set cells_x {}
    set cells_y {}
    foreach iterm $pins {
      lassign [$iterm getAvgXY] ok x y
      set cell_x [expr {$x / $gcell * $gcell}]
      set cell_y [expr {$y / $gcell * $gcell}]
      lappend cells_x $cell_x
      lappend cells_y $cell_y
      set box [odb::Rect]
      $box init $cell_x $cell_y [expr {$cell_x + $gcell}] [expr {$cell_y + $gcell}]
      for {set level 1} {$level <= $top_level} {incr level} {
        set layer [$tech findRoutingLayer $level]
        set below [$tech findRoutingLayer [expr {max(1, $level - 1)}]]
        set above [$tech findRoutingLayer [expr {min($top_level, $level + 1)}]]
        odb::dbGuide_create $net $layer $above $box 0
        if {$level > 1} {
          odb::dbGuide_create $net $layer $below $box 0
        }
      }
    }
    set span [odb::Rect]
    $span init [tcl::mathfunc::min {*}$cells_x] [tcl::mathfunc::min {*}$cells_y] \
      [expr {[tcl::mathfunc::max {*}$cells_x] + $gcell}] [expr {[tcl::mathfunc::max {*}$cells_y] + $gcell}]
    set layer [$tech findLayer $layer_name]
    odb::dbGuide_create $net $layer $layer $span 0
    assign_ndr -ndr $rule -net [$net getName]
    incr legs
  }
  puts "Clock trunk: $legs legs guided on $layer_name"
}

# Guides over a net's own wiring, one gcell box for each shape on each of
# its layers. Global routing leaves pre-wired nets without a route, and
# estimates read these guides for them instead.
proc guide_wire {net} {
  set grid [[ord::get_db_block] getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set gcell_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set gcell_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set boxes [dict create]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    set x_low [expr {[$shape xMin] / $gcell_x * $gcell_x}]
    set y_low [expr {[$shape yMin] / $gcell_y * $gcell_y}]
    set x_high [expr {([$shape xMax] / $gcell_x + 1) * $gcell_x}]
    set y_high [expr {([$shape yMax] / $gcell_y + 1) * $gcell_y}]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set pairs [list [list [$via getBottomLayer] [$via getTopLayer]] [list [$via getTopLayer] [$via getBottomLayer]]]
    } else {
      set pairs [list [list [$shape getTechLayer] [$shape getTechLayer]]]
    }
    foreach pair $pairs {
      dict set boxes [list {*}$pair $x_low $y_low $x_high $y_high] 1
    }
  }
  foreach key [dict keys $boxes] {
    lassign $key layer via_layer x_low y_low x_high y_high
    set box [odb::Rect]
    $box init $x_low $y_low $x_high $y_high
    odb::dbGuide_create $net $layer $via_layer $box 0
  }
}

# Guide the level's clock trunk, where it has one
proc guide_clock_trunk {} {
  global trunk_layer
  if {[info exists trunk_layer]} {
    guide_trunk clock_trunk_* $trunk_layer clock_trunk
  }
}

# Track of a layer nearest to a coordinate, at least a gap away from it in
# the given direction (1 up or east, -1 down or west, 0 either way), and
# outside the given spans
proc nearest_track {layer coord direction {gap 0} {avoid {}}} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set near {}
  foreach span $avoid {
    if {abs([lindex $span 0] - $coord) < 5000 || abs([lindex $span 1] - $coord) < 5000} {
      lappend near $span
    }
  }
  set best ""
  foreach track $tracks {
    if {abs($track - $coord) > 5000} {
      continue
    }
    set distance [expr {$direction == 0 ? abs($track - $coord) : ($track - $coord) * $direction}]
    if {$distance < $gap || ($best ne "" && $distance >= $best_distance)} {
      continue
    }
    set free 1
    foreach span $near {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set free 0
      }
    }
    if {$free} {
      set best $track
      set best_distance $distance
    }
  }
  return $best
}

# Points of a via stack from a cell pin up to M5: the via to M2 on the
# pin's tallest M1 bar, then a jog on each layer toward the cell's middle.
# The jogs keep every shape over the area minimum of its layer. Pins on the
# west of a cell take the M2 track above the bar's middle and those on the
# east the one below, so that abutting cells' stacks do not meet end to end.
# The M5 riser keeps clear of the given spans.
proc pin_stack {iterm avoid} {
  set tech [ord::get_db_tech]
  set inst [$iterm getInst]
  set transform [$inst getTransform]
  set bar ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M1"} {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      if {$bar eq "" || [$rect dy] > [$bar dy]} {
        set bar $rect
      }
    }
  }
  set pin_x [expr {([$bar xMin] + [$bar xMax]) / 2}]
  set cell [$inst getBBox]
  set inward [expr {$pin_x < ([$cell xMin] + [$cell xMax]) / 2 ? 1 : -1}]
  set m2_y [nearest_track [$tech findLayer M2] [expr {([$bar yMin] + [$bar yMax]) / 2}] $inward]
  set m3_x [nearest_track [$tech findLayer M3] $pin_x $inward 18]
  set m5_x [nearest_track [$tech findLayer M5] $m3_x $inward 48 $avoid]
  return [list $pin_x $m2_y $m3_x $m5_x]
}

# Pre-route the trunk legs, the nets between trunk buffers, as ordinary
# wiring: a via stack over every pin and one wide span on the trunk layer.
# Legs that overlap along x take lanes one wide pitch apart, downward from
# the trunk's height. Wired before global routing, the legs hold their
# tracks against the crossbars' long wires, which M6 otherwise gives way to.
proc wire_trunk {pattern layer_name rule_name trunk_y} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set m4 [$tech findLayer M4]
  set m5 [$tech findLayer M5]
  set rule [$block findNonDefaultRule $rule_name]
  set vias [lmap name {VIA12 VIA23 VIA34 VIA45 VIA56} {$tech findVia $name}]
  set lane_pitch [expr {4 * [$layer getPitch]}]
  set top_y [nearest_track $layer $trunk_y 0]

  # Keep-outs of the M5 straps, widened by the wide-wire spacing and half a
  # via's width
  set avoid {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $m5 && ![$box isVia]} {
          lappend avoid [list [expr {[$box xMin] - 84}] [expr {[$box xMax] + 84}]]
        }
      }
    }
  }

  # Legs and their stacks. Each riser also keeps the next M5 track on
  # either side free of the others.
  set legs {}
  foreach net [$block getNets] {
    if {![string match $pattern [$net getName]] || [$net getWire] ne "NULL"} {
      continue
    }
    set trunk_only 1
    foreach iterm [$net getITerms] {
      if {![string match $pattern [[$iterm getInst] getName]]} {
        set trunk_only 0
      }
    }
    if {!$trunk_only} {
      continue
    }
    set stacks {}
    foreach iterm [$net getITerms] {
      set stack [pin_stack $iterm $avoid]
      set riser_x [lindex $stack 3]
      lappend avoid [list [expr {$riser_x - 96}] [expr {$riser_x + 96}]]
      lappend stacks $stack
    }
    set stacks [lsort -integer -index 3 $stacks]
    lappend legs [list $net $stacks [lindex $stacks 0 3] [lindex $stacks end 3]]
  }

  # Lanes by first fit, west to east
  set lane_ends {}
  set assigned {}
  foreach leg [lsort -integer -index 2 $legs] {
    lassign $leg net stacks west east
    set lane 0
    while {$lane < [llength $lane_ends] && [lindex $lane_ends $lane] + 1000 > $west} {
      incr lane
    }
    if {$lane == [llength $lane_ends]} {
      lappend lane_ends $east
    } else {
      lset lane_ends $lane $east
    }
    lappend assigned [list $net $stacks [expr {$top_y - $lane * $lane_pitch}]]
  }

  # Wire each leg: the wide span along its lane, and from each pin's place
  # on it a stack down to the pin
  foreach item $assigned {
    lassign $item net stacks lane_y
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED [$rule getLayerRule $layer]
    set junctions [lmap stack $stacks {$encoder addPoint [lindex $stack 3] $lane_y}]
    foreach stack $stacks junction $junctions {
      lassign $stack pin_x m2_y m3_x m5_x
      set m4_y [nearest_track $m4 $m2_y [expr {$lane_y > $m2_y ? 1 : -1}] 12]
      $encoder newPath $junction ROUTED
      $encoder addTechVia [lindex $vias 4]
      $encoder addPoint $m5_x $m4_y
      $encoder addTechVia [lindex $vias 3]
      $encoder addPoint $m3_x $m4_y
      $encoder addTechVia [lindex $vias 2]
      $encoder addPoint $m3_x $m2_y
      $encoder addTechVia [lindex $vias 1]
      $encoder addPoint $pin_x $m2_y
      $encoder addTechVia [lindex $vias 0]
    }
    $encoder end
  }
  puts "Clock trunk: [llength $assigned] legs wired on $layer_name in [llength $lane_ends] lanes"
}
