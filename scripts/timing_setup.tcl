# Timing sessions of the project's own checks

set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc session_fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    session_fail "the variable $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    session_fail "cannot read $path"
  }
  return $path
}

# One corner a session, so that a generated clock and the macro's view get that corner's values alone
proc read_corner_libraries {corner extra_libraries} {
  global platform_dir
  set process [dict get {SS SS FF FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$date.lib*]
      if {[llength $files] == 0} {
        session_fail "no $group $vt library for $corner in $platform_dir/lib/NLDM"
      }
      read_liberty [lindex $files 0]
    }
  }

  # The SRAM has a typical view only, and the SDC derates it
  read_liberty [need_file $platform_dir/lib/NLDM/fakeram7_64x256.lib]
  foreach file $extra_libraries {
    read_liberty [need_file $file]
  }
}

# A placed or routed level, from the database, from DEF with its LEF files, or from its netlist
proc read_level_design {design lef_files top} {
  need_file $design
  if {[string match *.odb $design]} {
    read_db $design
  } elseif {[string match *.def $design]} {
    foreach file $lef_files {
      read_lef [need_file $file]
    }
    read_def $design
  } elseif {[string match *.v $design]} {
    read_verilog $design
    link_design $top
  } else {
    session_fail "$design is neither a database, a DEF file nor a netlist"
  }
}

# Both levels' netlists, linked at the top
proc read_flat_design {slice_netlist top_netlist top} {
  read_verilog [need_file $slice_netlist]
  read_verilog [need_file $top_netlist]
  link_design $top
}

proc read_parasitics {spef {path ""}} {
  need_file $spef
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# The slice's parasitics go under each of its instances
proc read_flat_parasitics {slice_spef top_spef slice_instances} {
  read_parasitics $top_spef
  foreach instance $slice_instances {
    if {[get_cells -quiet $instance] eq ""} {
      session_fail "the top has no instance $instance"
    }
    puts "progress: parasitics of $instance"
    read_parasitics $slice_spef $instance
  }
}

# Constraints of a built tree, with propagated clocks
proc read_mode_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc [need_file $sdc]
  set_propagated_clock [all_clocks]
}

proc open_result {} {
  set path [need RESULT]
  file mkdir [file dirname $path]
  return [open $path w]
}

proc list_of {name} {
  if {![info exists ::env($name)]} {
    return {}
  }
  return [split [string trim $::env($name)]]
}
