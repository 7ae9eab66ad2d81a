# Flat timing of acq_top and its eight banks, in one mode at one corner

set failed 0

proc verdict {ok text} {
  global failed
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failed
  }
}

# inputs
foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_TOP_SPEF FLAT_BANK_SPEF FLAT_PARASITICS FLAT_CLOCKS} {
  if {![info exists ::env($name)]} {
    puts "FAIL flat timing: $name is not set"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/acq_top_$mode.sdc"}]
set label "flat $mode $corner"
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_BANK_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_BANK_SPEF) $sdc] {
  if {![file exists $file]} {
    puts "FAIL $label: input $file is missing"
    exit 1
  }
}
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set basis "$::env(FLAT_PARASITICS) parasitics, [expr {$propagated ? "propagated" : "ideal"}] clocks"
puts "$label: $basis"
if {$::env(FLAT_PARASITICS) ne "extracted"} {
  puts "$label: the parasitics are placement estimates, not extraction, so these figures only foretell sign-off"
}

# Only the Liberty of the kit's cells and memories is read, never the
# bank's own views, so that neither the driving cell that the views count
# into every arc nor a view written with several corners loaded can hide a
# path. A session holds one corner, as at sign-off, because a generated
# clock's latency mixes corners when several are loaded.
source flow/common/platform.tcl
read_platform_liberty $corner
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design acq_top

set banks [get_cells -filter "ref_name == acq_bank" *]
verdict [expr {[llength $banks] == 8}] "$label link: [llength $banks] bank instances of 8 linked"

read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path [get_full_name $bank] $::env(FLAT_BANK_SPEF)
}

# The port budgets of the SDC count from the mean clock arrival once the
# tree is built, which its helper takes from this variable.
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $sdc

# The memories have a typical view only, so they get 10% as in the bank's
# own constraints, which the flat session does not read.
foreach memory {fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# The SDC sets the output loads after the top's parasitics were read, and
# they are timed only once its SPEF is read again.
read_spef $::env(FLAT_TOP_SPEF)

# Every driver with a load must have parasitics. Tie cells and pins that
# drive nothing (unread macro outputs, unused ports, spare gates) need none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
set drivers 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr drivers
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {$pin ne ""} {
    if {[string match "TIE*" [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
  } elseif {$port ne ""} {
    # a port's net bears its name
    set net [get_nets -quiet [get_full_name $port]]
  } else {
    lappend missing $name
    continue
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    continue
  }
  lappend missing $name
}
if {[llength $missing] > 0} {
  puts "$label: loaded drivers without parasitics, the first: [lrange $missing 0 9]"
}
verdict [expr {[llength $missing] == 0}] "$label parasitics: [llength $missing] loaded drivers without parasitics ($drivers unannotated in all)"

# The figures that follow a clock's header in a clock report, from the
# first line that matches the pattern
proc clock_figure {text clock pattern} {
  set inside 0
  foreach line [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $line -> name]} {
      set inside [expr {$name eq $clock}]
    } elseif {$inside && [regexp $pattern $line -> first second]} {
      return [expr {$second eq "" ? [list $first] : [list $first $second]}]
    }
  }
  return {}
}

# worst setup and hold slack
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    verdict 0 "$label $check: no constrained path"
    continue
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  verdict [expr {$slack >= 0}] [format "%s %s: worst slack %.1f ps at %s (%s)" $label $check $slack $endpoint $basis]
}

# Clock insertion and skew, over every register of both levels. Before the
# tree the clocks are ideal, and there is nothing to measure.
if {!$propagated} {
  puts "NOTE $label clocks: ideal, since the placed databases have no clock tree; insertion and skew are not measured"
} else {
  with_output_to_variable latency {report_clock_latency -digits 1}
  with_output_to_variable setup_skew {report_clock_skew -setup -digits 1}
  with_output_to_variable hold_skew {report_clock_skew -hold -digits 1}
  puts $latency
  puts $setup_skew
  puts $hold_skew

  set figures {}
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set insertion [clock_figure $latency $name {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$}]
    set setup [clock_figure $setup_skew $name {^\s*(-?[0-9.]+) setup skew}]
    set hold [clock_figure $hold_skew $name {^\s*(-?[0-9.]+) hold skew}]
    if {[llength $insertion] != 2 || [llength $setup] != 1 || [llength $hold] != 1} {
      verdict 0 "$label clocks: no insertion or skew reported for $name"
      continue
    }
    lappend figures [format "%s insertion %s to %s ps, skew %s (setup) %s (hold) ps" $name \
      {*}$insertion $setup $hold]
  }
  if {[llength $figures] > 0} {
    verdict 1 "$label clocks: [join $figures {; }]"
  }
}

# Spread of core_clk over the engine: propagated arrival at every register
# and memory clock pin, the top's and each bank's, with the derates taken
# off because the slack checks carry them. It is judged at the slow corner
# and reported at the fast one.
set engine_spread_limit 120.0
set bank_spread_limit 60.0
proc spread_verdict {ok text} {
  global corner
  if {$corner eq "slow"} {
    verdict $ok $text
  } else {
    puts "NOTE $text"
  }
}
if {$propagated} {
  unset_timing_derate
  set groups [dict create]
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set name [get_full_name $pin]
    set group top
    regexp {^(g_bank\[\d\])} $name -> group
    set kind [expr {[string match "fakeram*" [get_property [get_cells -of_objects $pin] ref_name]] ? "memory" : "register"}]
    dict lappend groups $group [list $arrival $kind $name]
  }
  set all {}
  foreach group [lsort [dict keys $groups]] {
    set items [lsort -real -index 0 [dict get $groups $group]]
    set all [concat $all $items]
    set parts {}
    foreach kind {register memory} {
      set arrivals [lmap item $items {expr {[lindex $item 1] eq $kind ? [lindex $item 0] : [continue]}}]
      if {[llength $arrivals]} {
        lappend parts [format "%d %s pins %.1f to %.1f ps (mean %.1f)" [llength $arrivals] $kind \
          [lindex $arrivals 0] [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
      }
    }
    puts [format "$label spread %-10s %.1f ps: %s" $group [expr {[lindex $items end 0] - [lindex $items 0 0]}] [join $parts {, }]]
    if {$group ne "top"} {
      spread_verdict [expr {[lindex $items end 0] - [lindex $items 0 0] <= $bank_spread_limit}] [format \
        "$label bank spread %s: %.1f ps within %.0f ps" $group [expr {[lindex $items end 0] - [lindex $items 0 0]}] $bank_spread_limit]
    }
  }
  set all [lsort -real -index 0 $all]
  lassign [lindex $all 0] early - early_pin
  lassign [lindex $all end] late - late_pin
  spread_verdict [expr {[llength $all] > 0 && $late - $early <= $engine_spread_limit}] [format \
    "$label engine spread: %.1f ps within %.0f ps over %d clock pins, from %.1f ps at %s to %.1f ps at %s" \
    [expr {$late - $early}] $engine_spread_limit [llength $all] $early $early_pin $late $late_pin]
}

exit [expr {$failed > 0}]
