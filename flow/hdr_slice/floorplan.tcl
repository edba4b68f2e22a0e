# Slice floorplan

set level hdr_slice
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
source $flow_dir/pins.tcl

# Read the netlist
read_physical_libraries
read_timing_libraries slow
read_verilog $block_dir/synth/synth.v
link_design hdr_slice
read_constraints

# Count the cell area as it will be after the scan swap
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
puts [format "Standard cells: %.1f um2 with scan, %d flip-flops" $cell_area $flop_count]

# Find the banks by their SRAM
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    if {![regexp {bank\D*(\d)} [$inst getName] -> index]} {
      error "cannot tell the bank of [$inst getName]"
    }
    dict set banks $index [$inst getName]
  }
}
if {[lsort [dict keys $banks]] ne {0 1 2 3}} {
  error "expected SRAMs of banks 0 to 3, found [dict keys $banks]"
}
set sram_master [$db findMaster fakeram7_64x256]
set sram_width [expr {[$sram_master getWidth] / double($units)}]
set sram_height [expr {[$sram_master getHeight] / double($units)}]

# The slice's area follows from the utilization over the rows left beside the
# banks and halos. Each bank's halo lies inside the core on two sides, so a
# bank takes (width + halo) x (height + halo) of row area.
set bank_area [expr {4 * ($sram_width + $macro_halo) * ($sram_height + $macro_halo)}]
set slice_area [expr {$cell_area / $target_utilization + $bank_area}]

# Choose the height that gives the top its aspect goal with eight slices in a
# row, from a*(S + N + h) = E + 8*A/h, where S and N are the band heights and
# E the west end, channels and east end. At least two banks, their halos and
# a channel for the scan ports must fit.
set top_settings [interp create]
$top_settings eval [list source $flow_dir/hdrcache/settings.tcl]
foreach name {west_end channel east_end north_band south_band aspect_goal} {
  set top($name) [$top_settings eval [list set $name]]
}
interp delete $top_settings
set ends [expr {$top(west_end) + 7 * $top(channel) + $top(east_end)}]
set bands [expr {$top(south_band) + $top(north_band)}]
set goal $top(aspect_goal)
set b [expr {$goal * $bands - $ends}]
set height [expr {(-$b + sqrt($b * $b + 32.0 * $goal * $slice_area)) / (2.0 * $goal)}]
set row_height 0.27
set height [expr {max(ceil($height / $row_height), 389) * $row_height}]

# Width from the area, on whole sites and M5 tracks
set width_step 0.432
set width [expr {ceil($slice_area / $height / $width_step) * $width_step}]
puts [format "Outline: %.3f x %.3f um" $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# Drop the south and north rows. Their outer rails would lie on the die edge,
# where no via stack from the M5 straps fits inside the die, so each would be
# fed at its two ends alone and carry the worst IR drop of the slice.
set row_ys [lmap row [$block getRows] {lindex [$row getOrigin] 1}]
set edge_ys [list [tcl::mathfunc::min {*}$row_ys] [tcl::mathfunc::max {*}$row_ys]]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] in $edge_ys} {
    odb::dbRow_destroy $row
  }
}
puts "Rows: [llength [$block getRows]] after dropping the edge rows"

# Place the banks on tracks: 0 south-west and 1 north-west, mirrored so that
# their pins face east, 2 north-east and 3 south-east with their pins west.
# Neighbouring banks, which one unaligned read uses together, stay adjacent.
set track 0.048
set north_y [expr {floor(($height - $sram_height) / $track) * $track}]
set east_x [expr {floor(($width - $sram_width + 0.006) / $track) * $track - 0.006}]
set bank_places [dict create \
  0 [list 0 0 MY] \
  1 [list 0 $north_y MY] \
  2 [list $east_x $north_y R0] \
  3 [list $east_x 0 R0]]
dict for {index place} $bank_places {
  lassign $place x y orientation
  place_macro -macro_name [dict get $banks $index] -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst [dict get $banks $index]]
  $inst setPlacementStatus FIRM
  puts [format "Bank %d: %s at %.3f %.3f %s" $index [$inst getName] $x $y $orientation]
}

# Cut the rows around the banks and add taps
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the strips at the bank pin edges half empty for hold buffers. They
# start past the end caps, which a blockage must not cover.
set west_edge [expr {$sram_width + $macro_halo}]
set east_edge [expr {$east_x - $macro_halo}]
set strip 5.0
set cap_margin 0.5
foreach y_range [list [list 0 [expr {$sram_height + $macro_halo}]] [list [expr {$north_y - $macro_halo}] $height]] {
  lassign $y_range y0 y1
  set x0 [expr {$west_edge + $cap_margin}]
  create_blockage -region [list $x0 $y0 [expr {$x0 + $strip}] $y1] -max_density 50
  set x1 [expr {$east_edge - $cap_margin}]
  create_blockage -region [list [expr {$x1 - $strip}] $y0 $x1 $y1] -max_density 50
}

# Pin stretches: the column between the bank pin edges, less a margin
set column_west [expr {$west_edge + 1.0}]
set column_east [expr {$east_edge - 1.0}]
set middle [expr {$width / 2.0}]

# North edge: requests west of the middle, responses east, control between
set request_data [port_bits {req_data req_mask}]
set request_control [port_bits {req_op req_thread req_offset req_valid req_ready}]
set response_control [port_bits {rsp_valid rsp_ready rsp_status rsp_thread rsp_op}]
set response_data [port_bits {rsp_data}]
set north [concat $request_data $request_control $response_control $response_data]
place_pin_row $north north M3 $column_west $column_east

# South edge: fill west, commit east, clock, reset and test in the middle
set fill [port_bits {fill_data fill_kind fill_line fill_thread fill_valid fill_ready}]
set acknowledge [port_bits {ack_valid ack_thread}]
set middle_ports [port_bits {cfg_enable reset clk scan_en test_mode}]
set events [port_bits {evt_request evt_line evt_drop}]
set commit [port_bits {cmt_valid cmt_ready cmt_thread cmt_addr cmt_mask cmt_data}]
place_pin_row [concat $fill $acknowledge] south M3 $column_west [expr {$middle - 1.0}]
place_pin_row $middle_ports south M3 [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_pin_row [concat $events $commit] south M3 [expr {$middle + 1.0}] $column_east

# Scan ports in the channel between the stacked banks
set channel_low [expr {$sram_height + $macro_halo}]
set channel_high [expr {$north_y - $macro_halo}]
place_pin_row [port_bits scan_in] west M4 $channel_low $channel_high
place_pin_row [port_bits scan_out] east M4 $channel_low $channel_high

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 && [[$bterm getNet] getSigType] ne "POWER" && [[$bterm getNet] getSigType] ne "GROUND"} {
    error "port [$bterm getName] has no pin"
  }
}

run_hook floorplan
report_utilization $block_dir/reports/2_1_floorplan.util.rpt
save_stage 2_1_floorplan
