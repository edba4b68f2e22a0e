# Flat setup and hold of both levels at one mode and corner

source [file join [file dirname [info script]] timing_setup.tcl]

set corner [need CORNER]

# Link the levels flat
read_corner_libraries $corner {}
read_flat_design [need SLICE_NETLIST] [need TOP_NETLIST] [need TOP]
read_mode_constraints [need SDC]
read_flat_parasitics [need SLICE_SPEF] [need TOP_SPEF] [list_of SLICE_INSTANCES]
puts "progress: [need MODE] at $corner loaded"

# Write the worst paths and every failing endpoint of each side
set result [open_result]
foreach {side delay} {setup max hold min} {
  set worst [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    session_fail "no path is timed for $side"
  }
  foreach end $worst {
    puts $result "$side worst [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
  }
  set failing [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 10000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  foreach end $failing {
    puts $result "$side failing [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]"
  }
  puts "progress: $side, [llength $failing] failing endpoints"
}
puts $result "done"
close $result
