# Router hooks

# Give the named nets a range of routing layers
proc hook_net_layers {layers names} {
  set_net_routing -layers $layers [get_nets $names]
}

# Route in detail with the clock trunk's legs routed first
proc hook_trunk_first_route {first_nets options} {
  if {[llength $first_nets] > 0} {
    lappend options -first_nets $first_nets
  }
  detailed_route {*}$options
}

# Repair setup, hold and slew on extracted wires, rerouting each round
proc hook_routed_repair {} {
  repair_routed_timing -hold_margin $::routed_hold_margin \
    -extract_args [list -ext_model_file $::platform_dir/rcx_patterns.rules] \
    -design_args [list -slew_margin $::slew_margin -cap_margin 10 -case_ports] -repair_args $::setup_repair_options
}

# Buffer the nets of ports under case analysis too, such as scan_en, which
# would else drive every scan flop unbuffered
proc hook_options_repair_design {} {
  return [list -case_ports]
}

