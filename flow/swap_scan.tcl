# Scan flip-flop swap

set level $::env(LEVEL)
set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl

open_stage 2_1_floorplan

# Swap in the scan twins and tie SE to scan_en
swap_scan_flops scan_en

# Let shift open the clock gates that synthesis inferred
connect_gate_enables scan_en

# Join the new cells to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

report_utilization $block_dir/reports/2_2_scan.util.rpt
save_stage 2_2_scan
