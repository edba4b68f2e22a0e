# Slice abstract and timing view for one corner

set level hdr_slice
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl

set corner $::env(CORNER)
set view_dir $block_dir/views
file mkdir $view_dir

# Leave the port drivers out of the constraints, because the model would
# count the driver into every arc and the top would read hold too optimistically
set ::env(SDC_NO_DRIVERS) 1

# Load the routed slice with this corner's Liberty alone, so that the fast
# view keeps the fast clock-to-output
set stage final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
read_timing_libraries $corner
read_db $block_dir/$stage.odb
read_constraints_after_tree
set_layers

# Extract the routed wires; an earlier stage is estimated from its placement
if {[string match final* $stage] || [string match 5_2* $stage]} {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name hdr_slice_$corner -cell_name hdr_slice $view_dir/hdr_slice_$corner.lib
puts "Wrote $view_dir/hdr_slice_$corner.lib from $stage"

# Write the abstract once, with the slow view. Shapes near the edges are
# kept, because an abstract that closes every used layer over the whole
# outline also closes the north pins, and the top's router then finds no
# way into them.
if {$corner eq "slow"} {
  write_abstract_lef -edge_detail 2.0 $view_dir/hdr_slice.lef
  puts "Wrote $view_dir/hdr_slice.lef"
}
