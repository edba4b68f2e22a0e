# Slice SRAM clock relays

set level hdr_slice
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl

open_stage 5_2_route {slow fast}
read_constraints_after_tree

# Split each SRAM clock wire longer than 60 um with a second buffer at its
# middle. The tree stage puts the SRAMs' clock buffers beside their leaf's
# parent driver, and in run 16 two of the wires ran 107 and 158 um, which
# left 126 and 193 ps of slew at the SRAM clock pins against 120 ps.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set relay_master [[ord::get_db] findMaster $macro_clock_buffer]
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match macro_clock_* $name]} {
    continue
  }
  set driver ""
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "clk"} {
      set load $iterm
    }
  }
  if {$driver eq "" || $load eq ""} {
    continue
  }
  lassign [$driver getAvgXY] ok driver_x driver_y
  lassign [$load getAvgXY] ok load_x load_y
  set length [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($units)}]
  if {$length <= 60.0} {
    puts [format "Relays: %s runs %.1f um, kept" $name $length]
    continue
  }

  # Move the SRAM pin onto a new net driven from the middle of the old wire
  set relay [odb::dbInst_create $block $relay_master ${name}_relay]
  set relay_net [odb::dbNet_create $block ${name}_relay_net]
  $relay_net setSigType CLOCK
  $load disconnect
  [$relay findITerm A] connect $net
  [$relay findITerm Y] connect $relay_net
  $load connect $relay_net
  $relay setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
  $relay setPlacementStatus PLACED
  lappend touched $net $relay_net
  puts [format "Relays: %s runs %.1f um, relay at (%.1f, %.1f) um" $name $length \
    [expr {($driver_x + $load_x) / 2.0 / $units}] [expr {($driver_y + $load_y) / 2.0 / $units}]]
}
if {[llength $touched] == 0} {
  error "no SRAM clock wire to split"
}

# Make room for the relays among the fillers and legalize them
connect_supplies
remove_fillers
detailed_placement
filler_placement $filler_cells
connect_supplies
check_placement

# Route the changed nets again
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $block_dir/reports/5_3_eco.drc.rpt -verbose 1
save_stage 5_3_eco
