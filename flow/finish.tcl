# Routed views and final timing

set level $::env(LEVEL)
set flow_dir [file normalize [file dirname [info script]]]
source $flow_dir/common.tcl
source $flow_dir/tree.tcl

# The slice ends with its ECO stage, the top with its route
set last_stage 5_2_route
if {[info exists ::env(FINAL_FROM)]} {
  set last_stage $::env(FINAL_FROM)
}
open_stage $last_stage {slow fast}
read_constraints_after_tree

# Write the routed layout before extraction, which drops the router's patches
set report_dir $block_dir/reports
check_placement

# Cells and nets share one name space in a Verilog module, so a net that
# bears a cell's name (the top's trunk nets bear their buffers' names) makes
# the netlist unreadable to other tools: give such nets a suffix
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new_name ${name}_net
  if {[$block findNet $new_name] ne "NULL"} {
    error "cannot rename net $name: $new_name is taken"
  }
  $net rename $new_name
  incr renamed
}
puts "Renamed $renamed nets that bore a cell's name"
report_utilization $report_dir/6_final.util.rpt
save_stage final
write_def $block_dir/final.def
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $block_dir/final.v

# Time the extracted layout at both corners
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $block_dir/final.spef
report_stage_timing 6_final
report_tree $report_dir/6_final.clock.rpt
