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

# Load the placed slice with this corner's Liberty alone
read_timing_libraries $corner
read_db $block_dir/3_place.odb
read_constraints
set_layers
estimate_parasitics -placement

write_timing_model -library_name hdr_slice_$corner -cell_name hdr_slice $view_dir/hdr_slice_$corner.lib
puts "Wrote $view_dir/hdr_slice_$corner.lib"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/hdr_slice.lef
  puts "Wrote $view_dir/hdr_slice.lef"
}
