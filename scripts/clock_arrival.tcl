# Clock arrival at every register and macro of both levels

source [file join [file dirname [info script]] timing_setup.tcl]

set corner [need CORNER]

# Link the levels flat
read_corner_libraries $corner {}
read_flat_design [need SLICE_NETLIST] [need TOP_NETLIST] [need TOP]
read_mode_constraints [need SDC]
read_flat_parasitics [need SLICE_SPEF] [need TOP_SPEF] [list_of SLICE_INSTANCES]
puts "progress: [need MODE] at $corner loaded"

# Measure the tree alone, because the skew and insertion targets leave out on-chip variation
unset_timing_derate

# Write the rising arrival at each register and macro clock pin, without the clock gates
set macro_pattern [need MACROS]
set result [open_result]
set pins 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set reference [get_property [get_property $pin instance] ref_name]
  if {[string match ICG* $reference]} {
    continue
  }
  set kind register
  if {[string match $macro_pattern $reference]} {
    set kind macro
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    set arrival none
  }
  puts $result "$kind [get_full_name $pin] $arrival"
  incr pins
}
puts "progress: $pins clock pins"
puts $result "done"
close $result
