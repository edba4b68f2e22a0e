# Global route and repair on its wires

set level $::env(LEVEL)
set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/common.tcl
source $flow_dir/tree.tcl

open_stage 4_cts {slow fast}
read_constraints_after_tree

# Route globally with the platform's reserve on every layer, accepting
# overflow for now so that the repairs below see the wires
set report_dir $block_dir/reports
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
global_route -allow_congestion -congestion_iterations 50
guide_clock_trunk
estimate_parasitics -global_routing
report_stage_timing 5_1_groute_first

# Repair slew on the routed wires, then setup and hold where the level
# times them here, and route the changes
global_route -start_incremental
set_dont_use $weak_repeaters
lift_scan_enable
repair_design -slew_margin $slew_margin -cap_margin 10 {*}[hook_options repair_design]
hold_scan_enable
unset_dont_use $weak_repeaters
if {$groute_timing_repair} {
  repair_timing -setup -repair_tns 100 -setup_margin $route_setup_margin {*}$setup_repair_options
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10

  # Mend the slews of delay cells that hold repair put on long wires, and the
  # hold that those repeaters take back
  set_dont_use $weak_repeaters
  lift_scan_enable
  repair_design -slew_margin $slew_margin -cap_margin 10 {*}[hook_options repair_design]
  hold_scan_enable
  unset_dont_use $weak_repeaters
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
  set_dont_use $hold_cells
}
detailed_placement
check_placement
global_route -end_incremental
save_stage 5_1_groute_repair

# Route again from the start, as detailed routing will take it. This route
# accepts no overflow, so the stage stops where a gcell edge needs more
# tracks than it has; over the reserve alone is allowed.
file delete -force $report_dir/5_1_groute.congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_1_groute.congestion.rpt
guide_clock_trunk

run_hook groute
estimate_parasitics -global_routing
report_stage_timing 5_1_groute
report_utilization $report_dir/5_1_groute.util.rpt
save_stage 5_1_groute
