# Stage set-up: paths from the environment, loading a netlist or a saved stage

set flow_dir [file normalize [file dirname [info script]]/..]
source $flow_dir/common/platform.tcl
source $flow_dir/common/floorplan.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/common/report.tcl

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

# A hardened block's LEF and Liberty, for the top
proc read_extra_views_lef {} {
  if {[info exists ::env(EXTRA_LEFS)]} {
    foreach lef $::env(EXTRA_LEFS) {
      read_lef $lef
    }
  }
}

proc read_extra_views_lib {corner} {
  set variable EXTRA_LIBS_[string toupper $corner]
  if {[info exists ::env($variable)]} {
    foreach lib $::env($variable) {
      read_liberty $lib
    }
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
