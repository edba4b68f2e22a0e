# Slice clock tree and hold

set level hdr_slice
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
source $flow_dir/tree.tcl

open_stage 3_place {slow fast}

# Build the register tree without the SRAMs
set macro_clocks [detach_macro_clocks fakeram7_64x256]
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_goal
attach_macro_clocks $macro_clocks $macro_clock_buffer
connect_supplies
detailed_placement
save_stage 4_1_tree

# Time the ports against the tree and repair setup
read_constraints_after_tree
estimate_parasitics -placement
report_tree $block_dir/reports/4_1_tree.clock.rpt
report_stage_timing 4_1_tree
repair_timing -setup -repair_tns 100 {*}$setup_repair_options
detailed_placement

# Repair hold at both corners with B0's margin, with the delay cells freed
unset_dont_use $hold_cells
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_dont_use $hold_cells
detailed_placement
check_placement

run_hook clock
estimate_parasitics -placement
report_stage_timing 4_cts

report_utilization $block_dir/reports/4_cts.util.rpt
save_stage 4_cts
