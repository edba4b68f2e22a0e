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
# buffer next to the macro's clock pin is driven from the parent net of
# those registers' leaf buffer, so the macro is clocked with its registers
# and its wire stays short. The buffer is stronger than a leaf buffer,
# because the macro's clock pin alone loads it with 25 fF. Where the feeding registers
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

    # A sibling of that leaf buffer, 3 um out from the pin edge
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set box [$inst getBBox]
    set outward [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    $buffer setLocation [expr {$pin_x + $outward * 3 * $units}] [expr {$pin_y - $units}]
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
# the band is crowded, and the detailed router keeps to these guides.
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
    set guides [$net getGuides]
    if {!$trunk_only || [llength $guides] == 0} {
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

# Guide the level's clock trunk, where it has one
proc guide_clock_trunk {} {
  global trunk_layer
  if {[info exists trunk_layer]} {
    guide_trunk clock_trunk_* $trunk_layer clock_trunk
  }
}
