# Fill and detailed route

set level $::env(LEVEL)
set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/common.tcl

open_stage 5_1_groute {slow fast}
read_constraints_after_tree

# Fill the rows before routing, so that the router sees the decaps' shapes
filler_placement $filler_cells
connect_supplies
check_placement

# Route in detail and cure antennas, the clock trunk first
set report_dir $block_dir/reports
set first_nets [lmap net [get_nets -quiet clock_trunk_*] {get_full_name $net}]
set route_options [list -output_drc $report_dir/5_2_route.drc.rpt -verbose 1]
if {![run_hook trunk_first_route $first_nets $route_options]} {
  detailed_route {*}$route_options
}
# Keep the routed database ahead of its repair, so that a repair can start
# again from it without routing anew
write_db $block_dir/5_2_droute.odb
puts "Saved $block_dir/5_2_droute.odb"

# Repair what the routed wires break, slew to B0's limit and hold at both
# corners, then route the changes
if {![info exists routed_hold_margin]} {
  set routed_hold_margin $hold_margin
}
unset_dont_use $hold_cells
lift_scan_enable
if {![run_hook routed_repair]} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin 10
  repair_timing -setup {*}$setup_repair_options
  repair_timing -hold -hold_margin $routed_hold_margin -max_buffer_percent 10
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/5_2_route.drc.rpt
}
hold_scan_enable
set_dont_use $hold_cells
check_antennas -report_file $report_dir/5_2_route.antenna.rpt

run_hook route
save_stage 5_2_route
