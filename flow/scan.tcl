# Scan flip-flops and chains

# Replace every plain flip-flop by its scan twin, with SE on scan_en.
# DFFHQN and SDFH both drive QN only, so the function is unchanged.
# The masters differ in their pins, so each instance is made anew.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      set name [$inst getName]
      set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      set location [$inst getLocation]
      $inst rename ${name}__plain
      set scan_inst [odb::dbInst_create $block $scan_master $name]
      foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$scan_inst findITerm $pin] connect $net
        }
      }
      [$scan_inst findITerm SE] connect $enable_net
      if {[$inst getPlacementStatus] ne "NONE"} {
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus PLACED
      }
      odb::dbInst_destroy $inst
      incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend refused "[$inst getName] ($master_name)"
    }
  }
  puts "Scan swap: $swapped flip-flops replaced"
  if {[llength $refused] > 0} {
    puts "Scan swap: [llength $refused] registers have no scan twin:"
    foreach line [lrange $refused 0 19] {
      puts "  $line"
    }
    error "registers without a scan twin"
  }
  return $swapped
}

# Move the scan enable of every clock gate that synthesis tied low onto
# scan_en, so that shift clocks every register. Tie cells left without a load
# are removed.
proc connect_gate_enables {scan_enable} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set moved 0
  set tie_nets {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq "NULL" || $net eq $enable_net} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match TIELO* [[$driver getMaster] getName]]} {
      continue
    }
    $pin disconnect
    $pin connect $enable_net
    lappend tie_nets $net
    incr moved
  }
  foreach net [lsort -unique $tie_nets] {
    remove_dead_net $net
  }
  puts "Scan enable: $moved clock gates moved from tie cells to $scan_enable"
  return $moved
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a band of flops west to east through columns, up one column and down the next
proc snake_order {flops column_width direction} {
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    set column [expr {$x / $column_width}]
    if {$direction eq "west"} {
      set column [expr {-$column}]
    }
    set y_key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $y_key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A chain must not end on a register that samples a port directly, such as a
# synchronizer's first stage, or the crossing check fails on it.
proc samples_port {inst} {
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block [$inst getName]__scan]
    $iterm connect $net
  }
  return $net
}

# Remove a cell that drives nothing, and whatever then drives nothing
proc remove_dead_inst {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      return
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $inputs] {
    remove_dead_net $net
  }
}

proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers $iterm
  }
  foreach iterm $drivers {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
  foreach iterm $drivers {
    remove_dead_inst [$iterm getInst]
  }
}

# Net that a chain starts from: a port, or a block's scan output named as
# INSTANCE/PIN. A block output that drives a port directly is moved to a net
# of its own, since the chain now leads to that port.
proc chain_start_net {start} {
  set block [ord::get_db_block]
  if {[regexp {^(.+)/([^/]+)$} $start -> inst_name pin]} {
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      $iterm disconnect
      set net [odb::dbNet_create $block ${inst_name}_[regsub -all {\W} $pin _]_scan]
      $iterm connect $net
    }
    return $net
  }
  return [[$block findBTerm $start] getNet]
}

# Stitch the scan flops into chains by location, after a global placement.
# Each chain is {start end shape weight}. The flops are cut into bands from
# the south, one for each chain in the given order, with counts in proportion
# to the weights. Shape "across" runs a band west to east, "return" east to
# west, and "loop" east along the band's lower half and back west along its
# upper half, for chains whose ports are both on the west.
proc stitch_scan_chains {chains {column_width_um 6.0}} {
  set block [ord::get_db_block]
  set column_width [expr {round($column_width_um * [$block getDbUnitsPerMicron])}]
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

  # Sort the flops from south to north
  set keyed {}
  foreach inst [scan_flops] {
    lassign [inst_center $inst] x y
    lappend keyed [list $y $x $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set total [llength $keyed]
  set weights 0.0
  foreach spec $chains {
    set weights [expr {$weights + [lindex $spec 3]}]
  }

  set report {}
  set taken 0.0
  set index 0
  foreach spec $chains {
    lassign $spec start end shape weight

    # Take this chain's band
    set first [expr {round($taken / $weights * $total)}]
    set taken [expr {$taken + $weight}]
    set last [expr {round($taken / $weights * $total) - 1}]
    set band {}
    foreach item [lrange $keyed $first $last] {
      lappend band [lindex $item 2]
    }
    if {[llength $band] == 0} {
      error "no flops for the chain from $start"
    }

    # Order the band
    switch $shape {
      across {
        set chain [snake_order $band $column_width east]
      }
      return {
        set chain [snake_order $band $column_width west]
      }
      loop {
        set half [expr {[llength $band] / 2}]
        set chain [concat [snake_order [lrange $band 0 [expr {$half - 1}]] $column_width east] \
                          [snake_order [lrange $band $half end] $column_width west]]
      }
    }

    # Keep a port-sampling register off the chain's end
    set tail [expr {[llength $chain] - 1}]
    while {$tail > 0 && [samples_port [lindex $chain $tail]]} {
      incr tail -1
    }
    if {$tail < [llength $chain] - 1} {
      set moved [lindex $chain $tail]
      set chain [concat [lreplace $chain $tail $tail] [list $moved]]
    }

    # Connect the start, the flops and the end
    set previous [chain_start_net $start]
    foreach inst $chain {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net $inst]
    }

    # Drive the end port through a buffer, so that the port keeps its own net,
    # and remove the cells that held it low
    set port_net [[$block findBTerm $end] getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set old_driver [$iterm getInst]
        $iterm disconnect
        remove_dead_inst $old_driver
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $chain end] getLocation]
    $buffer setPlacementStatus PLACED
    lappend report "$start -> $end, [llength $chain] flops"
    incr index
  }
  foreach line $report {
    puts "Scan stitch: $line"
  }
}
