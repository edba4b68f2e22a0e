# Top placement

set level hdrcache
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl

open_stage 2_3_pdn

# Place globally by timing, with a site of padding each side of every cell
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -density 0.60
save_stage 3_1_global

# Stitch the chains. Chains 0 to 3 run through the slices from the west, as
# the netlist joins them, and come back from slice 7 through a thin band of
# the top's flops, because scan paths are timed in the functional mode too
# and may not cross the strip in one hop. Chains 4 to 7 hold the rest.
set chains {}
for {set k 0} {$k < 4} {incr k} {
  lappend chains [list "u_slice7/scan_out\[$k\]" "scan_out\[$k\]" return 0.05]
}
for {set k 4} {$k < $scan_chains} {incr k} {
  lappend chains [list "scan_in\[$k\]" "scan_out\[$k\]" loop 1.0]
}
stitch_scan_chains $chains 20.0
save_stage 3_2_stitch

# Repair slew, load and fanout. The scan ports are let go of their case
# analysis meanwhile, or scan_en would keep all its loads on one driver.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports

# Repair setup, keeping the figures from before so that long RTL paths stay in view
report_stage_timing 3_3_design
repair_timing -setup -repair_tns 100

# Legalize, then mend the slews that the setup repair and the moves left
set_placement_padding -global -left 0 -right 0
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

run_hook place
estimate_parasitics -placement
report_stage_timing 3_place
report_utilization $block_dir/reports/3_place.util.rpt
save_stage 3_place
write_def $block_dir/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $block_dir/3_place.v
