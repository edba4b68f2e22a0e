# Layout setup shared by both levels

set project_root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

source $project_root/flow/$level/settings.tcl

set build_root $project_root/build
if {[info exists ::env(BUILD_ROOT)]} {
  set build_root [file normalize $::env(BUILD_ROOT)]
}
set block_dir $build_root/$level
file mkdir $block_dir/reports

# Pin the thread count, which make gives each level
set thread_count 4
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count

# Technology and cell libraries
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}

proc read_physical_libraries {} {
  global platform_dir vt_tags level build_root
  read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef -library $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef -library $platform_dir/lef/fakeram7_64x256.lef
  if {$level eq "hdrcache"} {
    read_lef -library $build_root/hdr_slice/views/hdr_slice.lef
  }
}

# The SRAM has a typical view only, so the same file serves every corner.
# With a list of corners, each gets its own libraries in one session.
proc read_timing_libraries {corners} {
  global platform_dir vt_tags vt_names level build_root
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  set lib_dir $platform_dir/lib/NLDM
  foreach corner $corners {
    set process [dict get {slow SS fast FF typical TT} $corner]
    set files {}
    foreach tag $vt_tags {
      set vt [dict get $vt_names $tag]
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        lappend files [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib*] 0]
      }
    }
    lappend files $lib_dir/fakeram7_64x256.lib
    if {$level eq "hdrcache"} {
      lappend files $build_root/hdr_slice/views/hdr_slice_$corner.lib
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# Functional constraints
set sdc_dir $project_root/constraints
if {[info exists ::env(SDC_DIR)]} {
  set sdc_dir [file normalize $::env(SDC_DIR)]
}

proc read_constraints {} {
  global sdc_dir level
  read_sdc $sdc_dir/$level.func.sdc
  read_wire_values
}

# Estimate wires from the platform's fitted layer values. Clock wires are
# taken on M5, because the platform's clock value is about 2.7 times M5's
# resistance.
proc read_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Read the constraints again once the tree stands, so that port budgets
# count from the mean clock arrival
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# Routing layers. Clock nets that reach no register, the trunk and the upper
# levels of the trees, keep to the level's clock layers.
proc set_layers {} {
  global top_routing_layer clock_bottom_layer
  set_routing_layers -signal M2-$top_routing_layer -clock $clock_bottom_layer-$top_routing_layer
}

# Cells kept out of repairs
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* SDFL*}

# Repeaters for slew, load and wire length are strong buffers only. The small
# ones double the count on long nets, and every instance counts against the
# B0 revision's 3% of changes.
set weak_repeaters {BUFx2_* BUFx3_* BUFx4_* BUFx5_* INVx1_* INVx2_* INVx3_* INVx4_*}

# Data slews are repaired to 90 ps, B0's limit, rather than to A0's 120 ps,
# so that B0 finds no transition to mend
set slew_margin 25

# Fillers and decaps for the rows, in every flavour, because a gap takes a
# filler of the flavour of its neighbours
set filler_cells {}
foreach flavour {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${name}_ASAP7_75t_$flavour
  }
}

# Hold delay cells, barred by the platform's xp pattern, are freed for hold
# repair alone
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Give nets that span far the upper layers of the level's rules, longest
# first, so that estimates, repeater spacing and the router agree
proc route_long_nets {} {
  global long_net_layers
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set rules [lsort -real -decreasing -index 0 $long_net_layers]
  set assigned [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] > 64} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
    foreach rule $rules {
      lassign $rule length layers
      if {$span >= $length} {
        dict lappend assigned $layers [$net getName]
        break
      }
    }
  }
  dict for {layers names} $assigned {
    if {[run_hook net_layers $layers $names]} {
      puts "Long nets: [llength $names] on $layers"
    } else {
      puts "Long nets: [llength $names] left to the router's own layer choice, with no hook to assign $layers"
    }
  }
}

# The timing holds scan_en at 0 and so reports no slew on the scan-enable
# tree. Slew repairs lift that case analysis while they run; scan_en has no
# budget in the functional mode, so no path through it is timed meanwhile.
proc lift_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports scan_en]
}

# Repair slew, load and fanout with strong repeaters, spaced for the layers
# that long nets are given. Tie cells and scan_en, which case analysis holds,
# get buffer trees too.
proc repair_nets {} {
  global weak_repeaters slew_margin repeater_layers
  set_dont_use $weak_repeaters
  set_wire_rc -signal -layers $repeater_layers
  estimate_parasitics -placement
  lift_scan_enable
  repair_design -slew_margin $slew_margin -cap_margin 10 {*}[hook_options repair_design]
  hold_scan_enable
  unset_dont_use $weak_repeaters
  read_wire_values
  estimate_parasitics -placement
}

# Tool hooks, read when make names a file of them
# Extra options that a hook gives to one command, or none
proc hook_options {command} {
  if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    if {[info procs hook_options_$command] eq ""} {
      source $::env(FLOW_HOOKS)
    }
    if {[info procs hook_options_$command] ne ""} {
      return [hook_options_$command]
    }
  }
  return {}
}

proc run_hook {stage args} {
  if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    if {[info procs hook_$stage] eq ""} {
      source $::env(FLOW_HOOKS)
    }
    if {[info procs hook_$stage] ne ""} {
      puts "Running hook for $stage"
      hook_$stage {*}$args
      return 1
    }
  }
  return 0
}

# Open a saved stage for the next one
proc open_stage {stage {corners slow}} {
  global block_dir dont_use_cells
  read_timing_libraries $corners
  read_db $block_dir/$stage.odb
  read_constraints
  set_layers
  set_dont_use $dont_use_cells
}

# Join every cell, new ones too, to the supplies
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc save_stage {stage} {
  global block_dir
  connect_supplies
  write_db $block_dir/$stage.odb
  puts "Saved $block_dir/$stage.odb"
}

# Standard-cell area over the free row area, and the SLVT share of the cells
proc report_utilization {{file ""}} {
  set block [ord::get_db_block]
  set square [expr {pow([$block getDbUnitsPerMicron], 2)}]
  set cell_area 0.0
  set tap_area 0.0
  set cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    if {[string match TAPCELL* $name]} {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt_cells
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / $square}]
  }
  set lines [list \
    [format "cell_area_um2 %.1f" $cell_area] \
    [format "tap_area_um2 %.1f" $tap_area] \
    [format "row_area_um2 %.1f" $row_area] \
    [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $row_area}]] \
    [format "cells %d" $cells] \
    [format "slvt_pct %.1f" [expr {100.0 * $slvt_cells / max(1, $cells)}]]]
  foreach line $lines {
    puts $line
  }
  if {$file ne ""} {
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
  }
}

# Timing summary: setup at the slow corner, hold at every corner loaded
proc report_stage_timing {stage} {
  global block_dir
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set setup_scene [expr {"slow" in $scenes ? "slow" : [lindex $scenes 0]}]
  set file $block_dir/reports/$stage.timing.rpt
  set lines [list [format "setup %s WNS %.1f TNS %.1f" $setup_scene \
    [worst_slack -max -scene $setup_scene] [total_negative_slack -max -scene $setup_scene]]]
  foreach scene $scenes {
    lappend lines [format "hold %s WNS %.1f TNS %.1f" $scene \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  report_checks -path_delay max -scenes $setup_scene -group_path_count 20 -format end >> $file
  report_checks -path_delay max -scenes $setup_scene -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  foreach line $lines {
    puts $line
  }
}
