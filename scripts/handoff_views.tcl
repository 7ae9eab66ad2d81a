# Hand-off views of a routed level, one task a session (HANDOFF_TASK):
# views, the Liberty of one corner (CORNER), and the LEF with the slow one;
# sdc, the constraints of one mode written back from the timer;
# check, that written file read again in a session of its own.

source [file dirname [info script]]/../flow/common/load.tcl

set task $::env(HANDOFF_TASK)
set database $::env(HANDOFF_DB)
set spef $::env(HANDOFF_SPEF)
set out_dir $::env(HANDOFF_OUT)
file mkdir $out_dir

# Sign-off names of the library corners
set corner_names {slow SS typical TT fast FF}

proc read_parasitics {spef} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

# every corner in one session, so that the reference pin of a port budget
# suits each of them, as the sign-off picks it in each session
proc open_all_corners {database} {
  set corners [dict keys $::corner_names]
  define_corners {*}$corners
  foreach corner $corners {
    read_platform_liberty $corner $corner
    read_extra_views_lib $corner $corner
  }
  read_db $database
}

# every port's slack, setup and hold, at the worst corner
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    set values {}
    foreach side {slack_max slack_min} {
      set slack [get_property $port $side]
      lappend values [expr {[string is double -strict $slack] ? [format %.3f $slack] : $slack}]
    }
    lappend slacks "[get_full_name $port] [join $values { }]"
  }
  return [lsort $slacks]
}

# constraint lines without comments, for comparing two written files
proc constraint_lines {file} {
  set input [open $file]
  set lines {}
  while {[gets $input line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend lines $line
  }
  close $input
  return $lines
}

# Liberty of one corner, and at the slow one the LEF
if {$task eq "views"} {
  set corner $::env(CORNER)
  set tag [dict get $corner_names $corner]
  read_platform_liberty $corner
  read_extra_views_lib $corner
  read_db $database
  set design [[ord::get_db_block] getName]

  # The model counts a port's driving cell into every arc, so the view
  # reads the SDC without driving cells and without what keeps the scan
  # ports out of functional timing
  set view_sdc [view_constraints $::env(HANDOFF_SDC) $out_dir/${design}_$tag.view.sdc]
  read_parasitics $spef
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  read_parasitics $spef
  write_timing_model -library_name ${design}_$tag -cell_name $design $out_dir/${design}_$tag.lib
  file delete $view_sdc
  puts "handoff: $out_dir/${design}_$tag.lib"

  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    puts "handoff: $out_dir/$design.lef"
  }
  exit 0
}

# The project's constraints read after the tree and its parasitics, so that
# the port budgets name their reference pin, then written out whole
if {$task eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  open_all_corners $database
  set design [[ord::get_db_block] getName]
  read_parasitics $spef
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $out_dir/${design}_$mode.sdc
  set record [open $::env(HANDOFF_RECORD) w]
  puts $record [join [port_slacks] \n]
  close $record
  puts "handoff: $out_dir/${design}_$mode.sdc"
  exit 0
}

# The written file must stand alone: no helper is sourced here, and its
# constraints as the timer holds them must come out as they went in
if {$task eq "check"} {
  set written $::env(HANDOFF_SDC)
  set text [read [set input [open $written]]]
  close $input
  if {[regexp -line {^.*(?:^\s*source\s|/opt/signoff).*$} $text match]} {
    puts "handoff: FAIL $written still reads another file: $match"
    exit 1
  }
  open_all_corners $database
  read_sdc $written
  read_parasitics $spef
  set again $out_dir/[file rootname [file tail $written]].again.sdc
  write_sdc $again
  set before [constraint_lines $written]
  set after [constraint_lines $again]
  set ports 0
  foreach line $before {
    if {[regexp {^set_(input|output)_delay } $line]} {
      incr ports
    }
  }
  set differ 0
  foreach line $before other $after {
    if {$line ne $other} {
      if {$differ < 5} {
        puts "handoff: written: $line"
        puts "handoff: read back: $other"
      }
      incr differ
    }
  }
  file delete $again

  # slacks at the ports as the project's constraints gave them
  set input [open $::env(HANDOFF_RECORD)]
  set expected [split [string trim [read $input]] \n]
  close $input
  foreach line [port_slacks] other $expected {
    if {$line ne $other} {
      if {$differ < 5} {
        puts "handoff: slacks read back $line, with the project's constraints $other"
      }
      incr differ
    }
  }
  if {$differ || $ports == 0} {
    puts "handoff: FAIL $written: $differ lines or slacks differ once read back, of [llength $before] lines and $ports port delays"
    exit 1
  }
  puts "handoff: PASS $written: [llength $before] lines and $ports port delays read back alike, and the slacks of [llength $expected] ports"
  exit 0
}

error "HANDOFF_TASK must be views, sdc or check, not $task"
