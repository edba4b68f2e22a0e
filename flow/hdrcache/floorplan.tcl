# Top floorplan

set level hdrcache
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl
source $flow_dir/pins.tcl

# Read the netlist with the slice as a block
read_physical_libraries
read_timing_libraries slow
read_verilog $block_dir/synth/synth.v
link_design hdrcache
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set slice_master [$db findMaster hdr_slice]
set units [$block getDbUnitsPerMicron]
set slice_width [expr {[$slice_master getWidth] / double($units)}]
set slice_height [expr {[$slice_master getHeight] / double($units)}]

# The south band carries both crossbars, and its height follows the
# global-route congestion of the first placement
if {[info exists ::env(SOUTH_BAND)]} {
  set south_band $::env(SOUTH_BAND)
}

# Slices go on a grid of whole sites and M3, M4 and M5 tracks, so that their
# pins and rows line up with the top's
set x_grid 0.432
set y_grid 2.16
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
set slice_y [snap $south_band $y_grid]
set slice_x {}
for {set i 0} {$i < 8} {incr i} {
  lappend slice_x [snap [expr {$west_end + $i * ($slice_width + $channel)}] $x_grid]
}
set width [expr {ceil(([lindex $slice_x end] + $slice_width + $east_end) / 0.054) * 0.054}]
set height [expr {ceil(($slice_y + $slice_height + $north_band) / 0.27) * 0.27}]
puts [format "Outline: %.3f x %.3f um, aspect %.2f" $width $height [expr {$width / $height}]]
if {$width / $height < 6.0 || $width / $height > 7.0} {
  puts "Warning: the aspect ratio lies outside 6:1 to 7:1"
}

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# Drop the south and north rows. Their outer rails would lie on the die edge,
# where no via stack from the straps fits inside the die, so each would be fed
# at its two ends alone; the top row carried the top's worst VSS drop, 9.72%
# (runs/14-top-routed).
set row_ys [lmap row [$block getRows] {lindex [$row getOrigin] 1}]
set edge_ys [list [tcl::mathfunc::min {*}$row_ys] [tcl::mathfunc::max {*}$row_ys]]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] in $edge_ys} {
    odb::dbRow_destroy $row
  }
}
puts "Rows: [llength [$block getRows]] after dropping the edge rows"

# Place the slices west to east, all R0
for {set i 0} {$i < 8} {incr i} {
  set name u_slice$i
  if {[$block findInst $name] eq "NULL"} {
    error "no instance $name"
  }
  place_macro -macro_name $name -location [list [lindex $slice_x $i] $slice_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Cut the rows around the slices and add taps
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pin position of a slice port, in the slice's own frame
proc slice_pin_x {master port} {
  set mterm [$master findMTerm $port]
  if {$mterm eq "NULL"} {
    error "hdr_slice has no pin $port"
  }
  set box [$mterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# North edge: each thread port straight above its slice's pin of the same bit
set north_y [expr {$height - 0.01}]
for {set i 0} {$i < 8} {incr i} {
  set origin [expr {round([lindex $slice_x $i] * $units)}]
  foreach port [get_ports "thr${i}_*"] {
    set name [get_full_name $port]
    regsub "^thr${i}_" $name {} slice_port
    set x [expr {double($origin + [slice_pin_x $slice_master $slice_port]) / $units}]
    place_pin -pin_name $name -layer M3 -location [list $x $north_y] -force_to_die_boundary
  }
}
puts "Pins: thread ports above slices 0 to 7"

# South edge: read port j under slice 2j, write-back port j under slice 2j+1
for {set j 0} {$j < 4} {incr j} {
  set read_x [lindex $slice_x [expr {2 * $j}]]
  set write_x [lindex $slice_x [expr {2 * $j + 1}]]
  set read_port [port_bits [list pbr${j}_data pbr${j}_slice pbr${j}_thread pbr${j}_line pbr${j}_kind pbr${j}_valid pbr${j}_ready]]
  set write_port [port_bits [list pbw${j}_valid pbw${j}_ready pbw${j}_addr pbw${j}_mask pbw${j}_data]]
  place_pin_row $read_port south M3 [expr {$read_x + 2.0}] [expr {$read_x + $slice_width - 2.0}]
  place_pin_row $write_port south M3 [expr {$write_x + 2.0}] [expr {$write_x + $slice_width - 2.0}]
}

# West edge: test ports low, resets and clock phase in the band, the clock
# at the height of the trunk under the slices, the AXI4-Lite port above
place_pin_row [port_bits {scan_in scan_out scan_en test_mode}] west M4 5.0 25.0
place_pin_row [port_bits {axi_clken rst_n axi_rst_n}] west M4 [expr {$slice_y / 2.0 - 2.0}] [expr {$slice_y / 2.0 + 2.0}]
place_pin_row clk west M4 [expr {$slice_y - $trunk_offset - 0.2}] [expr {$slice_y - $trunk_offset + 0.2}]
set axi_ports {}
foreach port [get_ports s_axi_*] {
  lappend axi_ports [regsub {\[\d+\]$} [get_full_name $port] {}]
}
place_pin_row [port_bits [lsort -unique $axi_ports]] west M4 [expr {$slice_y + 5.0}] [expr {$height - 5.0}]

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

run_hook floorplan
report_utilization $block_dir/reports/2_1_floorplan.util.rpt
save_stage 2_1_floorplan
