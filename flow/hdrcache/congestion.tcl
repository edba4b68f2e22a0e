# South band congestion from the first global route

set level hdrcache
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/common.tcl

open_stage 3_place

# Route globally, keeping the result even where it overflows. This route
# only measures the band; the database is not kept.
set report_dir $block_dir/reports
set guide_file $block_dir/3_4_congestion.guide
file delete -force $report_dir/3_4_congestion.rpt
set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $report_dir/3_4_congestion.rpt -guide_file $guide_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# The south band ends where the slices begin
set band_top [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hdr_slice"} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  }
}

# Cut lines across the band, 50 um apart
set cuts {}
for {set x 50.0} {$x < [$die xMax] / double($units) - 10.0} {set x [expr {$x + 50.0}]} {
  lappend cuts [expr {round($x * $units)}]
}
set layers {M2 M4 M6}

# Free tracks of a horizontal layer across the band at a cut, less those
# that supply wires cover
proc free_tracks {layer_name cut band_top} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks {}
  for {set p 0} {$p < [$grid getNumGridPatternsY]} {incr p} {
    lassign [$grid getGridPatternY $p] origin count step
    for {set i 0} {$i < $count} {incr i} {
      set y [expr {$origin + $i * $step}]
      if {$y >= 0 && $y < $band_top} {
        lappend tracks $y
      }
    }
  }
  set tracks [lsort -integer -unique $tracks]
  set blocked [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || [$box isVia]} {
          continue
        }
        if {[$box xMin] > $cut || [$box xMax] < $cut || [$box yMin] > $band_top} {
          continue
        }
        set margin [$layer getSpacing]
        foreach y $tracks {
          if {$y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
            dict set blocked $y 1
          }
        }
      }
    }
  }
  return [expr {[llength $tracks] - [dict size $blocked]}]
}

# Nets that cross each cut on each layer inside the band, from the guides
set crossings [dict create]
set guides [open $guide_file]
set net ""
while {[gets $guides line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 5} {
    lassign $fields x1 y1 x2 y2 layer_name
    if {[lsearch -exact $layers $layer_name] < 0 || $y1 >= $band_top} {
      continue
    }
    foreach cut $cuts {
      if {$x1 < $cut && $x2 > $cut} {
        dict set crossings $cut $layer_name $net 1
      }
    }
  } elseif {[llength $fields] == 1 && $line ne "(" && $line ne ")"} {
    set net $line
  }
}
close $guides

# Report demand against free tracks at each cut
set out [open $report_dir/3_4_congestion.south_band.rpt w]
set header [format "%8s" "x_um"]
foreach layer_name $layers {
  append header [format "  %17s" "$layer_name nets/free"]
}
append header [format "  %9s" "all_pct"]
puts $out [format "South band: y 0 to %.2f um, tracks free of supply wires" [expr {double($band_top) / $units}]]
puts $out $header
foreach cut $cuts {
  set line [format "%8.0f" [expr {double($cut) / $units}]]
  set used 0
  set free 0
  foreach layer_name $layers {
    set nets 0
    if {[dict exists $crossings $cut $layer_name]} {
      set nets [dict size [dict get $crossings $cut $layer_name]]
    }
    set tracks [free_tracks $layer_name $cut $band_top]
    append line [format "  %8d/%-8d" $nets $tracks]
    incr used $nets
    incr free $tracks
  }
  append line [format "  %8.1f%%" [expr {100.0 * $used / max(1, $free)}]]
  puts $out $line
}

# Sort the overflowing gcells of the router's report by region
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hdr_slice"} {
    lappend slice_boxes [$inst getBBox]
  }
}
set first_slice_x [lindex [lsort -integer [lmap box $slice_boxes {$box xMin}]] 0]
set slice_top [[lindex $slice_boxes 0] yMax]
set regions [dict create {south band} 0 {north band} 0 {west end} 0 {channels and slice edges} 0]
# The router writes no report where nothing overflows
set marker_file $report_dir/3_4_congestion.rpt
if {![file exists $marker_file]} {
  close [open $marker_file w]
}
set markers [open $marker_file]
while {[gets $markers line] >= 0} {
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x1 y1 x2 y2]} {
    set x [expr {($x1 + $x2) / 2.0 * $units}]
    set y [expr {($y1 + $y2) / 2.0 * $units}]
    if {$x < $first_slice_x} {
      dict incr regions {west end}
    } elseif {$y < $band_top} {
      dict incr regions {south band}
    } elseif {$y > $slice_top} {
      dict incr regions {north band}
    } else {
      dict incr regions {channels and slice edges}
    }
  }
}
close $markers
puts $out ""
puts $out "Overflowing gcells by region"
dict for {region count} $regions {
  puts $out [format "  %-26s %d" $region $count]
}
close $out
puts [exec cat $report_dir/3_4_congestion.south_band.rpt]
