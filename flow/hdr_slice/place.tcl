# Slice placement

set level hdr_slice
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl

open_stage 2_3_pdn

# Place globally by timing, with a site of padding each side of every cell.
# The placer's own buffering is left out, because it spaces repeaters for the
# platform's mean wire and would undo the repeater choice below.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -density 0.70 -keep_resize_below_overflow 0
save_stage 3_1_global

# Buffer every port, so that no port pin drives or loads logic inside the
# slice directly and the top sees one known cell at each pin
buffer_ports -inputs -outputs

# Stitch the chains from the west scan_in pins to the east scan_out pins
set chains {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lappend chains [list "scan_in\[$k\]" "scan_out\[$k\]" across 1.0]
}
stitch_scan_chains $chains
save_stage 3_2_stitch

# Route long nets high and repair slew, load and fanout with strong repeaters
route_long_nets
repair_nets

# Repair setup, keeping the figures from before so that long RTL paths stay in view
report_stage_timing 3_3_design
repair_timing -setup -repair_tns 100 {*}$setup_repair_options

# Legalize, then mend the slews that the setup repair and the moves left
set_placement_padding -global -left 0 -right 0
detailed_placement
repair_nets
detailed_placement
check_placement

run_hook place
estimate_parasitics -placement
report_stage_timing 3_place
report_utilization $block_dir/reports/3_place.util.rpt
save_stage 3_place
write_def $block_dir/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $block_dir/3_place.v
