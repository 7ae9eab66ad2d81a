# Stage set-up: paths from the environment, loading a netlist or a saved stage

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/platform.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/report.tcl
source $flow_dir/common/clock.tcl

proc stage_paths {design} {
  global design_dir netlist_file sdc_file
  set design_dir [expr {[info exists ::env(DESIGN_DIR)] ? $::env(DESIGN_DIR) : "build/$design"}]
  set netlist_file [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$design_dir/synth.v"}]
  set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/$design.sdc"}]
  file mkdir $design_dir
}

proc load_netlist {design corner} {
  global netlist_file sdc_file
  read_platform_lefs
  read_extra_views_lef
  read_platform_liberty $corner
  read_extra_views_lib $corner
  read_verilog $netlist_file
  link_design $design
  read_sdc $sdc_file
  set_platform_rc
  apply_dont_use
}

proc load_stage {database corner} {
  global sdc_file
  read_platform_liberty $corner
  read_extra_views_lib $corner
  read_db $database
  read_sdc $sdc_file
  set_platform_rc
  apply_dont_use
}

# A saved stage timed at several corners at once, for the repairs after the
# tree: setup is judged at the slow corner and hold at the fast one. Other
# modes ({name sdc} pairs) get a scene at each corner too, so that their
# hold is repaired along with the functional mode's.
proc load_stage_corners {database corners {modes {}}} {
  global sdc_file stage_modes
  define_corners {*}$corners
  foreach corner $corners {
    set files($corner) [concat [read_platform_liberty $corner $corner] [read_extra_views_lib $corner $corner]]
  }
  read_db $database
  set stage_modes $modes
  if {[llength $modes]} {
    set_mode func
  }
  read_sdc $sdc_file
  foreach {mode file} $modes {
    read_sdc -mode $mode $file
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty $files($corner)
    }
  }
  if {[llength $modes]} {
    set_mode func
  }
  set_platform_rc
  apply_dont_use
}

# The constraints of every mode again, as after the clock tree, when the
# port budgets move to the tree's mean arrival
proc reread_constraints {} {
  global sdc_file stage_modes
  read_sdc $sdc_file
  foreach {mode file} $stage_modes {
    read_sdc -mode $mode $file
  }
  propagate_clocks
}

# Clocks behind a built tree, in every mode
proc propagate_clocks {} {
  global stage_modes
  foreach {mode file} $stage_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  if {[llength $stage_modes]} {
    set_mode func
  }
  set_propagated_clock [all_clocks]
}

# A hardened block's LEF and Liberty, for the top
proc read_extra_views_lef {} {
  if {[info exists ::env(EXTRA_LEFS)]} {
    foreach lef $::env(EXTRA_LEFS) {
      read_lef $lef
    }
  }
}

proc read_extra_views_lib {corner {session_corner ""}} {
  set variable EXTRA_LIBS_[string toupper $corner]
  if {![info exists ::env($variable)]} {
    return {}
  }
  foreach lib $::env($variable) {
    if {$session_corner eq ""} {
      read_liberty $lib
    } else {
      read_liberty -corner $session_corner $lib
    }
  }
  return $::env($variable)
}

# Options that the layout tool adds to OpenROAD's commands come from the
# make rules, so that these scripts stay OpenROAD's. They may name settings.
proc tool_options {name} {
  if {![info exists ::env($name)]} {
    return {}
  }
  return [uplevel #0 [list subst $::env($name)]]
}

# Parasitics of the routed metal, for every corner. The kit has one set of
# extraction rules, so a saved stage's SPEF serves each later session.
proc extract_routed {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc read_routed_parasitics {database} {
  set spef [file rootname $database].spef
  if {[file exists $spef] && [file mtime $spef] >= [file mtime $database]} {
    read_spef $spef
  } else {
    extract_routed $spef
  }
}

proc save_stage {name} {
  global design_dir
  write_db $design_dir/$name.odb
  puts "saved $design_dir/$name.odb"
}

# Constraints for a block's timing view: the SDC without driving cells,
# which would be counted into every arc, and without the case analysis and
# false paths that keep the scan ports out of functional timing, so that
# the view carries the scan arcs for the top's shift mode too
proc view_constraints {sdc copy} {
  set input [open $sdc]
  set output [open $copy w]
  while {[gets $input line] >= 0} {
    if {[string match "*set_driving_cell*" $line] || [string match "*set_case_analysis*" $line] \
      || [string match "*set_false_path*scan_*" $line]} {
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  return $copy
}
