# Pin rows along the die edges

# Expand bus names into single bits, lowest bit first
proc port_bits {names} {
  set bits {}
  foreach name $names {
    set ports [get_ports -quiet $name]
    if {[llength $ports] == 0} {
      set ports [get_ports -quiet "$name\[*\]"]
    }
    if {[llength $ports] == 0} {
      error "no port matches $name"
    }
    set keyed {}
    foreach port $ports {
      set port_name [get_full_name $port]
      set index 0
      regexp {\[(\d+)\]$} $port_name -> index
      lappend keyed [list $index $port_name]
    }
    foreach item [lsort -integer -index 0 $keyed] {
      lappend bits [lindex $item 1]
    }
  }
  return $bits
}

# Place ports in the given order along a stretch of an edge, spread evenly
# over the layer's tracks and at least two tracks apart. The stretch runs west
# to east on the north and south edges and south to north on the west and east
# edges.
proc place_pin_row {ports edge layer_name begin_um end_um} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer_name]
  set units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $ports]
  if {$count == 0} {
    return
  }

  # Tracks across the edge
  set grid [$block findTrackGrid $tech_layer]
  if {$edge eq "north" || $edge eq "south"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set pitch [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set pitch [lindex [$grid getGridPatternY 0] 2]
  }
  set first_track [expr {int(ceil((round($begin_um * $units) - $origin) / double($pitch)))}]
  set last_track [expr {int(floor((round($end_um * $units) - $origin) / double($pitch)))}]
  set tracks [expr {$last_track - $first_track}]
  if {$count > 1 && $tracks < 2 * ($count - 1)} {
    error "[lindex $ports 0]: $count pins do not fit in $begin_um to $end_um um on $layer_name"
  }

  # Pin position on the edge
  switch $edge {
    north {set fixed [$die yMax]}
    south {set fixed [$die yMin]}
    west {set fixed [$die xMin]}
    east {set fixed [$die xMax]}
  }
  set index 0
  foreach port $ports {
    set spread [expr {$count > 1 ? $index * $tracks / ($count - 1) : $tracks / 2}]
    set position [expr {$origin + ($first_track + $spread) * $pitch}]
    set at [expr {double($position) / $units}]
    set edge_at [expr {double($fixed) / $units}]
    if {$edge eq "north" || $edge eq "south"} {
      place_pin -pin_name $port -layer $layer_name -location [list $at $edge_at] -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $layer_name -location [list $edge_at $at] -force_to_die_boundary
    }
    incr index
  }
  puts [format "Pins: %d on the %s edge, %s, %.3f to %.3f um" $count $edge $layer_name \
    [expr {double($origin + $first_track * $pitch) / $units}] $at]
}
