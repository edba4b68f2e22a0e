# Top placement

set level hdrcache
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl
source $flow_dir/hdrcache/regions.tcl

open_stage 2_3_pdn

# Place globally by timing, with a site of padding each side of every cell,
# and, where the settings ask for them, the south band's units in their
# fences (regions.tcl).
# The placer's repeaters, spaced about 45 um apart for the platform's mean
# wire, are taken out again once the cells stand, and the repair below puts
# strong ones in for the layers that the long nets get.
set_placement_padding -global -left 1 -right 1
if {$band_fences ne "0"} {
  create_band_regions
}
global_placement -timing_driven -density 0.60
if {$band_fences ne "0"} {
  drop_band_regions
}
set placer_buffers [get_cells -quiet rebuffer*]
if {[llength $placer_buffers] > 0} {
  remove_buffers $placer_buffers
}
save_stage 3_1_global

# Buffer every port, so that no pin drives or loads logic inside the top
# directly and each neighbour sees one known cell at each pin. The buffers
# stand at their pins, and the relay registers of the packet-buffer port
# stages stand by those buffers.
buffer_ports -inputs -outputs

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
