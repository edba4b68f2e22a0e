# B0 hold and transition ECO

set level $::env(LEVEL)
set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/common.tcl

set b0_dir $block_dir/b0
set report_dir $b0_dir/reports
file mkdir $report_dir

# Open the routed A0 level under B0's limits
open_stage final {slow fast}
read_constraints_after_tree
read_sdc $sdc_dir/b0.sdc
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Report what B0 finds on the A0 wires
proc report_b0 {file} {
  set out [open $file w]
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts $out [format "hold %s WNS %.1f" $scene [worst_slack -min -scene $scene]]
  }
  puts $out [format "setup slow WNS %.1f" [worst_slack -max -scene slow]]
  puts $out [format "slew violations %d" [sta::max_slew_violation_count]]
  close $out
  report_check_types -max_slew -violators >> $file
  report_checks -path_delay min -group_path_count 5 -format end >> $file
  puts [exec head -n 4 $file]
}
report_b0 $report_dir/b0_before.rpt

# Keep every A0 cell where it stands, so that only new and resized cells move
set block [ord::get_db_block]
set a0_cells [dict create]
set a0_places [dict create]
foreach inst [$block getInsts] {
  dict set a0_cells [$inst getName] [[$inst getMaster] getName]
  dict set a0_places [$inst getName] [$inst getLocation]
}

# Lock placed and firm cells alike: the tree's cells are firm, and one clock
# gate moved by a site when only placed cells were locked
# Put back every A0 cell that a repair moved without resizing it. The
# transition repair moved a clock gate by a site, and the clock tree is frozen.
proc restore_a0_places {} {
  global block a0_cells a0_places
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $a0_places $name] && [dict get $a0_cells $name] eq [[$inst getMaster] getName]
        && [$inst getLocation] ne [dict get $a0_places $name]} {
      $inst setLocation {*}[dict get $a0_places $name]
      incr restored
    }
  }
  puts "B0: $restored A0 cells put back where A0 placed them"
}

proc legalize_changes {} {
  global block a0_cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {[dict exists $a0_cells $name] && [dict get $a0_cells $name] eq [[$inst getMaster] getName]
        && $status in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst $status
    }
  }
  set moved 0
  foreach {inst status} $locked {
    set before([$inst getName]) [$inst getLocation]
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $before([$inst getName])} {
      incr moved
    }
  }
  puts "B0: [expr {[llength $locked] / 2}] A0 cells locked, $moved of them moved"
}

# Repair transitions to 90 ps and hold at both corners on the routed wires,
# then route the changes. A hold buffer that legalization puts far from its
# load can leave a slow net of its own, so a second round repairs what the
# first one's wires show. The hold margin covers the few picoseconds between
# this extraction and sign-off's at the fast corner.
set b0_hold_margin 2
for {set round 1} {$round <= 3} {incr round} {
  remove_fillers
  global_route -start_incremental
  unset_dont_use $hold_cells
  lift_scan_enable
  repair_design -slew_margin 0 -cap_margin 10
  hold_scan_enable
  puts [format "B0 round %d: hold fast WNS %.1f after the transition repair" $round [worst_slack -min -scene fast]]
  # Repair hold only where it is under the margin: with every endpoint above
  # it, the repair still added 348 buffers in the slice's first trial
  if {[worst_slack -min -scene fast] < $b0_hold_margin || [worst_slack -min -scene slow] < $b0_hold_margin} {
    repair_timing -hold -hold_margin $b0_hold_margin -max_buffer_percent 2
  }
  set_dont_use $hold_cells
  restore_a0_places
  legalize_changes
  filler_placement $filler_cells
  connect_supplies
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/b0.drc.rpt -verbose 1
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set slow_pins [sta::max_slew_violation_count]
  puts [format "B0 round %d: %d pins over the transition limit, hold fast WNS %.1f, setup slow WNS %.1f" \
    $round $slow_pins [worst_slack -min -scene fast] [worst_slack -max -scene slow]]
  if {$slow_pins == 0 && [worst_slack -min -scene fast] >= 0} {
    break
  }
}

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $a0_cells $name]} {
    incr added
  } elseif {[dict get $a0_cells $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "B0: $added cells added, $resized resized"
connect_supplies
check_antennas -report_file $report_dir/b0.antenna.rpt

# Write the B0 level and time it on its own wires
write_db $b0_dir/final.odb
write_def $b0_dir/final.def
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $b0_dir/final.v
write_spef $b0_dir/final.spef
report_b0 $report_dir/b0_after.rpt
report_utilization $report_dir/b0.util.rpt
puts "Saved $b0_dir/final.odb"
