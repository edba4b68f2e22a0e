# B0 exposure of one level at one mode and corner

source [file join [file dirname [info script]] timing_setup.tcl]

set corner [need CORNER]
set hold_bar [need HOLD_SLACK_PS]
set slew_bar [need SLEW_PS]

# Load the level
read_corner_libraries $corner [list_of EXTRA_LIBS]
read_level_design [need DESIGN] [list_of LEFS] [need LEVEL]
read_mode_constraints [need SDC]
read_parasitics [need SPEF]
puts "progress: [need MODE] at $corner loaded"

# Count the instances that have a timing view, so taps, fill and decap are left out
set instances 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  if {[get_property $cell liberty_cell] ni {"" NULL}} {
    incr instances
  }
}
if {$instances == 0} {
  session_fail "the level has no instance with a timing view"
}
set result [open_result]
puts $result "instances $instances"

# List hold endpoints under the bar
set ends [find_timing_paths -path_delay min -slack_max $hold_bar -group_path_count 10000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set hold_ends 0
foreach end $ends {
  set pin [get_full_name [get_property $end endpoint]]
  puts $result "hold_end $pin [get_property $end slack]"
  incr hold_ends
}
puts "progress: $hold_ends hold endpoints under $hold_bar ps"

# List data nets whose worst pin transition is over the bar
set slow_nets 0
foreach net [get_nets -hierarchical *] {
  set pins [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
  set ports [get_ports -quiet -of_objects $net]
  set worst 0.0
  set clock_net 0
  foreach pin [concat $pins $ports] {
    if {[get_property $pin is_clock]} {
      set clock_net 1
      break
    }
    foreach side {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $side]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  if {!$clock_net && $worst > $slew_bar} {
    puts $result "slow_net [get_full_name $net] $worst"
    incr slow_nets
  }
}
puts "progress: $slow_nets data nets over $slew_bar ps"
puts $result "done"
close $result
