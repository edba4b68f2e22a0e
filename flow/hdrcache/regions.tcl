# Regions of the top's bands, for global placement only
#
# The plan puts each slice's port stage under its slice, and each crossbar
# group with its packet-buffer port stage under its pair of slices. Left
# free, the placer draws both crossbars into the middle of the strip, and
# every beat and line then crosses the middle twice. Here each of those units
# gets a fence for global placement:
#
#   upper part of the band   u_slice_pipe<i>, under slice i
#   lower part of the band   group g of both crossbars, u_pb_pipe<g>, and the
#                            crossbar lanes that group g pops, under slices
#                            2g and 2g+1
#
# A fill lane's occupancy copy goes with the group that pushes the lane. The
# fences are dropped again once the cells stand, so that repair and
# legalization may use the whole die.
#
# Registers join a fence by name. The synthesized netlist names only its
# registers by hierarchy, so the logic joins by vote, round by round, from
# its fenced neighbours (see below). A cell that no fence wins stays free:
# between two groups' fences the band keeps a gap for such logic. Units that
# run along the strip (the reset and event pipelines, the AXI4-Lite
# registers) stay free. Each thread-port stage has a fence in the north band
# above its slice.

# Fences: 0, 1 or ports. With every unit fenced (1) the top placed at -86
# to -169 ps and did not route, since more nets cross the band than it has
# tracks (runs/11-band-regions). The ports mode fences only the port-side
# registers of the fill direction: each slice port stage's fill queue,
# acknowledgement and event registers in a thin strip under its slice, and
# each read port's relay in a thin strip along the south edge under its pins.
# The fill relays by the crossbars, the read stages behind the relays, the
# commit direction, the crossbars and the thread-port stages stay free. Left
# free, the fill queues of slice 7 stood 500 um west of it; with the commit
# queues and write-back registers fenced too, the commit groups' arbiters
# missed setup by up to 450 ps (runs/15-port-relays).
set band_fences ports
set band_density 0.5
set band_rounds 6
set band_region_type EXCLUSIVE
set band_vote 0.67
set band_gap 30.0
set band_split 0.62
set band_net_pins 32
set band_free_prefixes {u_strip. u_axil_regs. u_core_reset. u_axi_reset.}

# Fence of a register by its name, or "" for a free one
proc band_fence_of {name} {
  if {$::band_fences eq "ports"} {
    if {[regexp {^u_slice_pipe(\d)\.(beat|beats|fill_valid|relay_ready|ack_|evt_)} $name -> i]} {
      return slice$i
    }
    if {[regexp {^u_slice_pipe\d\.u_beat_relay\.} $name]} {
      return ""
    }
    if {[regexp {^u_pb_pipe(\d)\.u_read_relay\.} $name -> g]} {
      return read$g
    }
    return ""
  }
  if {[regexp {^u_slice_pipe(\d)\.} $name -> i]} {
    return slice$i
  }
  if {[regexp {^u_thr_pipe(\d)\.} $name -> i]} {
    return north$i
  }
  if {[regexp {^u_pb_pipe(\d)\.} $name -> g]} {
    return group$g
  }
  if {[regexp {^u_(fill|commit)_xbar\.g_group\[(\d)\]\.} $name -> xbar g]} {
    return group$g
  }
  # Fill lanes: at column c the lane of port j runs east when j <= c, popped
  # by group c+1 and pushed by group c. The lane and the register of its pop
  # stand by the group that pops it, the occupancy copy by the group that
  # pushes it.
  if {[regexp {^u_fill_xbar\.g_column\[(\d)\]\.g_port\[(\d)\]\.(u_lane\.|busy_q)?} $name -> c j part]} {
    set east [expr {$j <= $c}]
    if {$part eq "busy_q"} {
      return group[expr {$east ? $c : $c + 1}]
    }
    return group[expr {$east ? $c + 1 : $c}]
  }
  # Commit lanes: at column c the lane toward port j runs east when j > c
  if {[regexp {^u_commit_xbar\.g_column\[(\d)\]\.g_port\[(\d)\]\.u_lane\.} $name -> c j]} {
    return group[expr {$j > $c ? $c + 1 : $c}]
  }
  return ""
}

proc band_is_free {name} {
  global band_free_prefixes
  if {$::band_fences eq "ports"} {
    if {[regexp {^u_(slice|pb)_pipe\d\.} $name] && [band_fence_of $name] eq ""} {
      return 1
    }
    if {[regexp {^u_(slice|pb)_pipe\d\.} $name]} {
      return 0
    }
    # Other registers are free, and the logic left unnamed by synthesis waits for the vote
    return [regexp {\.} $name]
  }
  foreach prefix $band_free_prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# Build the fences and fill them; returns the number of cells placed in them
proc create_band_regions {} {
  global macro_halo band_split band_rounds band_net_pins band_region_type band_vote band_gap
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # The slices as the floorplan placed them
  set slice_x {}
  for {set i 0} {$i < 8} {incr i} {
    set inst [$block findInst u_slice$i]
    if {$inst eq "NULL"} {
      error "no instance u_slice$i"
    }
    set box [$inst getBBox]
    lappend slice_x [expr {[$box xMin] / double($units)}]
    set slice_width [expr {([$box xMax] - [$box xMin]) / double($units)}]
    set slice_y [expr {[$box yMin] / double($units)}]
    set slice_height [expr {([$box yMax] - [$box yMin]) / double($units)}]
  }

  # Boxes, in microns
  set split [expr {$slice_y * $band_split}]
  set top [expr {$slice_y - $macro_halo - 1.0}]
  set boxes {}
  for {set i 0} {$i < 8} {incr i} {
    set x0 [lindex $slice_x $i]
    dict set boxes slice$i [list $x0 [expr {$split + 0.5}] [expr {$x0 + $slice_width}] $top]
  }
  set die [$block getDieArea]
  set north0 [expr {$slice_y + $slice_height + $macro_halo + 0.5}]
  set north1 [expr {[$die yMax] / double($units) - 1.0}]
  for {set i 0} {$i < 8} {incr i} {
    set x0 [lindex $slice_x $i]
    dict set boxes north$i [list $x0 $north0 [expr {$x0 + $slice_width}] $north1]
  }
  # Between two groups' fences the band keeps a gap of band_gap for the
  # logic that they share, centred on the channel between their slices
  set channel [expr {[lindex $slice_x 1] - [lindex $slice_x 0] - $slice_width}]
  set inset [expr {max(0.0, ($band_gap - $channel) / 2.0)}]
  for {set g 0} {$g < 4} {incr g} {
    set x0 [lindex $slice_x [expr {2 * $g}]]
    set x1 [expr {[lindex $slice_x [expr {2 * $g + 1}]] + $slice_width}]
    if {$g > 0} {
      set x0 [expr {$x0 + $inset}]
    }
    if {$g < 3} {
      set x1 [expr {$x1 - $inset}]
    }
    dict set boxes group$g [list $x0 1.0 $x1 [expr {$split - 0.5}]]
  }

  # Registers by name
  set fence_of [dict create]
  set free [dict create]
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set name [$inst getName]
    # The database escapes the brackets of hierarchical names
    set plain [string map [list "\\" ""] $name]
    if {[band_is_free $plain]} {
      dict set free $name 1
      continue
    }
    set fence [band_fence_of $plain]
    if {$fence ne ""} {
      dict set fence_of $name $fence
    }
  }
  puts [format "Regions: %d registers by name, %d cells free" [dict size $fence_of] [dict size $free]]
  set least [expr {$::band_fences eq "ports" ? 5000 : 20000}]
  if {[dict size $fence_of] < $least} {
    error "regions: only [dict size $fence_of] registers matched the south band's units by name"
  }

  # Neighbours over small signal nets
  set neighbours [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > $band_net_pins || [llength $iterms] < 2} {
      continue
    }
    set names {}
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      lappend names [$inst getName]
    }
    foreach a $names {
      foreach b $names {
        if {$a ne $b} {
          dict lappend neighbours $a $b
        }
      }
    }
  }

  # Logic by vote, round by round. A cell in no fence counts its fenced
  # neighbours by crossbar group (a slice's port stage counts for the group
  # under its slice, a thread-port stage for itself). It joins a group that
  # holds at least two thirds of them, and there the fence of the most of
  # them. A cell that no group wins, such as a multiplexer between two
  # groups, stays free and is placed in the gap between their fences.
  set column_of [dict create]
  if {$::band_fences eq "ports"} {
    set boxes [port_boxes $boxes $slice_x $slice_width $top]
  }
  dict for {fence box} $boxes {
    regexp {^(group|slice|north|read)(\d)$} $fence -> kind n
    if {$kind eq "slice"} {
      set n [expr {$n / 2}]
    }
    dict set column_of $fence [expr {$kind eq "north" ? "n$n" : "g$n"}]
  }
  # In the ports mode two rounds take the logic between a queue and its pins,
  # and no more, so that the crossbars' logic stays free
  set rounds [expr {$::band_fences eq "ports" ? 2 : $band_rounds}]
  for {set round 1} {$round <= $rounds} {incr round} {
    set joined {}
    dict for {name list} $neighbours {
      if {[dict exists $fence_of $name] || [dict exists $free $name]} {
        continue
      }
      set columns [dict create]
      set fences [dict create]
      set total 0
      foreach other $list {
        if {[dict exists $fence_of $other]} {
          set fence [dict get $fence_of $other]
          dict incr columns [dict get $column_of $fence]
          dict incr fences $fence
          incr total
        }
      }
      set best ""
      set most 0
      dict for {column count} $columns {
        if {$count > $most} {
          set best $column
          set most $count
        }
      }
      if {$best eq "" || $most < $band_vote * $total} {
        continue
      }
      set choice ""
      set most 0
      dict for {fence count} $fences {
        if {[dict get $column_of $fence] eq $best && $count > $most} {
          set choice $fence
          set most $count
        }
      }
      lappend joined $name $choice
    }
    foreach {name fence} $joined {
      dict set fence_of $name $fence
    }
    puts [format "Regions: round %d, %d cells joined by vote" $round [expr {[llength $joined] / 2}]]
    if {[llength $joined] == 0} {
      break
    }
  }

  # Fences, in the ports mode as thin as the cells in them allow
  if {$::band_fences eq "ports"} {
    set boxes [size_port_boxes $boxes $fence_of]
  }
  dict for {fence box} $boxes {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block band_$fence]
    $region setRegionType $band_region_type
    odb::dbBox_create $region [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
      [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
    dict set groups $fence [odb::dbGroup_create $region band_$fence]
  }
  set placed 0
  dict for {name fence} $fence_of {
    [dict get $groups $fence] addInst [$block findInst $name]
    dict incr counts $fence
    incr placed
  }
  dict for {fence count} $counts {
    lassign [dict get $boxes $fence] x0 y0 x1 y1
    puts [format "Regions: %-7s %6d cells in (%.1f %.1f) to (%.1f %.1f) um" $fence $count $x0 $y0 $x1 $y1]
  }
  return $placed
}

# Boxes of the ports mode, at full height for now: the fill queue of slice i
# under it, and the read relay of port g under slice 2g, where the floorplan
# puts those pins
proc port_boxes {boxes slice_x slice_width top} {
  set ports [dict create]
  for {set i 0} {$i < 8} {incr i} {
    set x0 [lindex $slice_x $i]
    dict set ports slice$i [list $x0 1.0 [expr {$x0 + $slice_width}] $top]
  }
  for {set g 0} {$g < 4} {incr g} {
    set x0 [lindex $slice_x [expr {2 * $g}]]
    dict set ports read$g [list $x0 1.0 [expr {$x0 + $slice_width}] $top]
  }
  return $ports
}

# Cut each box to the height that holds its cells at band_density: the
# queues' strips hang from the top of the band, the relays' strips stand on
# the south edge
proc size_port_boxes {boxes fence_of} {
  global band_density
  set block [ord::get_db_block]
  set square [expr {pow([$block getDbUnitsPerMicron], 2)}]
  set areas [dict create]
  dict for {name fence} $fence_of {
    set master [[$block findInst $name] getMaster]
    if {![dict exists $areas $fence]} {
      dict set areas $fence 0.0
    }
    dict set areas $fence [expr {[dict get $areas $fence] + [$master getWidth] * [$master getHeight] / $square}]
  }
  set sized [dict create]
  dict for {fence box} $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {[dict exists $areas $fence] ? [dict get $areas $fence] : 0.0}]
    set height [expr {max(4.32, ceil($area / $band_density / ($x1 - $x0) / 1.08) * 1.08)}]
    if {[string match slice* $fence]} {
      dict set sized $fence [list $x0 [expr {$y1 - $height}] $x1 $y1]
    } else {
      dict set sized $fence [list $x0 $y0 $x1 [expr {$y0 + $height}]]
    }
  }
  return $sized
}

# Drop the fences, leaving the cells where they stand
proc drop_band_regions {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    if {[string match band_* [$group getName]]} {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
  }
  foreach region [$block getRegions] {
    if {[string match band_* [$region getName]]} {
      odb::dbRegion_destroy $region
    }
  }
  puts "Regions: dropped"
}
