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

# Pin the thread count
set_thread_count 4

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

# The SRAM has a typical view only, so the same file serves both corners.
proc read_timing_libraries {corner} {
  global platform_dir vt_tags vt_names level build_root
  set process [dict get {slow SS fast FF typical TT} $corner]
  set lib_dir $platform_dir/lib/NLDM
  foreach tag $vt_tags {
    set vt [dict get $vt_names $tag]
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set file [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib*]
      read_liberty [lindex $file 0]
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib
  if {$level eq "hdrcache"} {
    read_liberty $build_root/hdr_slice/views/hdr_slice_$corner.lib
  }
}

# Functional constraints
set sdc_dir $project_root/constraints
if {[info exists ::env(SDC_DIR)]} {
  set sdc_dir [file normalize $::env(SDC_DIR)]
}

proc read_constraints {} {
  global sdc_dir level platform_dir
  read_sdc $sdc_dir/$level.func.sdc

  # Estimate wires from the platform's fitted layer values
  source $platform_dir/setRC.tcl

  # Take clock wires on M5, because the platform's clock value is about 2.7 times M5's resistance
  set_wire_rc -clock -layer M5
}

# Routing layers
proc set_layers {} {
  global top_routing_layer
  set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
}

# Cells kept out of repairs
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* SDFL*}

# Tool hooks, read when make names a file of them
proc run_hook {stage} {
  if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    if {[info procs hook_$stage] eq ""} {
      source $::env(FLOW_HOOKS)
    }
    if {[info procs hook_$stage] ne ""} {
      puts "Running hook for $stage"
      hook_$stage
    }
  }
}

# Open a saved stage for the next one
proc open_stage {stage {corner slow}} {
  global block_dir dont_use_cells
  read_timing_libraries $corner
  read_db $block_dir/$stage.odb
  read_constraints
  set_layers
  set_dont_use $dont_use_cells
}

proc save_stage {stage} {
  global block_dir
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

# Timing summary at the slow corner
proc report_stage_timing {stage} {
  global block_dir
  set file $block_dir/reports/$stage.timing.rpt
  report_worst_slack -max > $file
  report_tns >> $file
  report_checks -path_delay max -group_path_count 20 -format end >> $file
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts "WNS [format %.1f [worst_slack -max]] TNS [format %.1f [total_negative_slack -max]]"
}
