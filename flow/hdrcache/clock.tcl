# Top clock trunk, subtrees and hold

set level hdrcache
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
source $flow_dir/tree.tcl

open_stage 3_place {slow fast}

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Slice clock pins, west to east, and the trunk's height under the slices
set slice_bottom ""
for {set i 0} {$i < 8} {incr i} {
  set slice [$block findInst u_slice$i]
  set box [[$slice findITerm clk] getBBox]
  lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set bottom [[$slice getBBox] yMin]
  set slice_bottom [expr {$slice_bottom eq "" ? $bottom : min($slice_bottom, $bottom)}]
  lappend zone_edges [[$slice getBBox] xMax]
}
set trunk_y [expr {$slice_bottom - round($trunk_offset * $units)}]

# Sort the sinks of clk into one zone for each slice, by the channel
# midpoints. The west end joins slice 0, and the east end slice 7.
set clock_net [[$block findBTerm clk] getNet]
set zones [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  set zone 7
  for {set i 0} {$i < 7} {incr i} {
    set edge [expr {[lindex $zone_edges $i] + round($channel / 2 * $units)}]
    if {$x < $edge} {
      set zone $i
      break
    }
  }
  dict lappend zones $zone $iterm
  $iterm disconnect
}

# Trunk buffers: a new cell at a place, driven from a net, with a new net out
set trunk_master [$db findMaster $trunk_buffer]
set trunk_count 0
proc trunk_buffer {input_net x y} {
  global block trunk_master trunk_count trunk_nets
  set inst [odb::dbInst_create $block $trunk_master clock_trunk_$trunk_count]
  set net [odb::dbNet_create $block clock_trunk_$trunk_count]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend trunk_nets $net
  incr trunk_count
  return $net
}

# Run a trunk leg from x_from to x_to on the trunk's height, with repeaters
# spaced evenly no more than the trunk pitch apart, and a buffer at its end
proc trunk_leg {input_net x_from x_to} {
  global trunk_y trunk_pitch units
  set length [expr {abs($x_to - $x_from)}]
  set steps [expr {max(1, int(ceil($length / ($trunk_pitch * $units))))}]
  set net $input_net
  for {set k 1} {$k <= $steps} {incr k} {
    set x [expr {$x_from + ($x_to - $x_from) * $k / $steps}]
    set net [trunk_buffer $net $x $trunk_y]
  }
  return $net
}

# A balanced tree over the slice pins: each node sits at the middle of the
# pins below it and splits them in two halves, so that every leaf lies the
# same length of trunk and the same number of buffers from the root
proc trunk_tree {input_net x_from indices} {
  global pin_x leaf_nets
  set xs [lmap i $indices {lindex $pin_x $i}]
  set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
  set net [trunk_leg $input_net $x_from $x]
  if {[llength $indices] == 1} {
    dict set leaf_nets [lindex $indices 0] $net
    return
  }
  set half [expr {[llength $indices] / 2}]
  trunk_tree $net $x [lrange $indices 0 [expr {$half - 1}]]
  trunk_tree $net $x [lrange $indices $half end]
}

# Root buffer by the clock pin, then the tree
set trunk_nets {}
set leaf_nets [dict create]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {[$pin_box xMax] + round(2 * $units)}]
set root_net [trunk_buffer $clock_net $root_x $trunk_y]
trunk_tree $root_net $root_x {0 1 2 3 4 5 6 7}
puts "Clock trunk: $trunk_count buffers of $trunk_buffer"

# Hang each zone on its leaf of the trunk
dict for {zone sinks} $zones {
  set net [dict get $leaf_nets $zone]
  foreach iterm $sinks {
    $iterm connect $net
  }
  puts "Clock trunk: leaf $zone at [format %.1f [expr {[lindex $pin_x $zone] / double($units)}]] um drives [llength $sinks] sinks"
}

# Route the trunk wide and spaced on its layer
create_ndr -name clock_trunk -width [list $trunk_layer $trunk_width M7 $trunk_width] \
  -spacing [list $trunk_layer $trunk_spacing M7 $trunk_spacing]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
if {![run_hook net_layers $trunk_layer-M7 [lmap net $trunk_nets {$net getName}]]} {
  puts "Clock trunk: layers left to the guides alone, with no hook to assign $trunk_layer-M7"
}
connect_supplies
detailed_placement
set_dont_touch [get_cells clock_trunk_*]

# Lock the trunk buffers and wire the legs between them on the trunk layer
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}
wire_trunk clock_trunk_* $trunk_layer clock_trunk $trunk_y
save_stage 4_0_trunk

# Subtrees below every clock gate first, then below each leaf of the trunk.
# The leaves' trees count the time behind the gates and the slices' own
# latency from their timing views, so the top's registers, the gated ones
# and the slices' registers come out balanced.
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gate_nets [$net getName]
    }
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $gate_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_skew_goal
clock_tree_synthesis -clk_nets [lmap net [dict values $leaf_nets] {$net getName}] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_goal
save_stage 4_1_tree

# Time the ports against the tree and repair setup
read_constraints_after_tree
estimate_parasitics -placement
report_tree $block_dir/reports/4_1_tree.clock.rpt
report_slice_clocks $block_dir/reports/4_1_tree.slices.rpt
report_stage_timing 4_1_tree
repair_timing -setup -repair_tns 100 {*}$setup_repair_options

# Repair hold from the input ports alone. Their budgets count from the mean
# clock arrival with the early derate, and the registers that take them are
# clocked with the late one, so each input bit misses hold by about 10% of
# the insertion delay (-60 to -100 ps at SS, run 15) wherever its register
# stands. Paths between registers wait for the extracted wires: estimates
# from the placement price the trunk on the lowest layers, and a repair of
# all paths here took about 10,000 hold buffers.
# The reset pins are repaired too: the functional mode drops their hold,
# since they meet synchronizers, and gives them no input delay, but the
# shift mode times it against the tester's budget from 0 ps (-66.3 ps at SS
# into the first register, run 16). They get the shift mode's earliest
# arrival for this repair.
set internal_starts [concat [all_registers] [get_cells u_slice*]]
set reset_ports [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from $internal_starts
unset_path_exceptions -hold -from $reset_ports
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival axi_clk] -min 0 [get_ports axi_rst_n]
report_checks -path_delay min -from $reset_ports -format end > $block_dir/reports/4_cts.reset_hold_before.rpt
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set_dont_use $hold_cells
report_checks -path_delay min -from $reset_ports -format end > $block_dir/reports/4_cts.reset_hold_after.rpt
unset_path_exceptions -hold -from $internal_starts
set_false_path -hold -from $reset_ports
detailed_placement
check_placement

run_hook clock
estimate_parasitics -placement
report_stage_timing 4_cts
report_utilization $block_dir/reports/4_cts.util.rpt
save_stage 4_cts
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $block_dir/4_cts.v
