# Clock insertion, skew and SLVT share of a level's database, at the slow
# and fast corners (CLOCK_LEVEL bank or top, CLOCK_DB the database)

set level $::env(CLOCK_LEVEL)
set database $::env(CLOCK_DB)
source flow/common/load.tcl
source flow/$level/settings.tcl
stage_paths $design

# limits of the specification, which a level's settings or the caller may tighten
set limits {insertion 640.0 skew 60.0 slvt_pct 25.0}
if {[info exists clock_limits]} {
  set limits [dict merge $limits $clock_limits]
}
foreach {key variable} {insertion CLOCK_MAX_INSERTION skew CLOCK_MAX_SKEW slvt_pct CLOCK_MAX_SLVT_PCT} {
  if {[info exists ::env($variable)]} {
    dict set limits $key $::env($variable)
  }
}
set corners {slow fast}
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$design_dir/clock_report.txt"}]

set ::clock_tree_built 1
load_stage_corners $database $corners
set_propagated_clock [all_clocks]
if {[is_routed]} {
  read_routed_parasitics $database
} else {
  estimate_parasitics -placement
}

set lines {}
set failures {}
proc note {line} {
  global lines
  puts $line
  lappend lines $line
}
proc judge {value limit what} {
  global failures
  if {$value > $limit} {
    lappend failures $what
    note [format "FAIL: %s %.1f over %.1f" $what $value $limit]
  } else {
    note [format "pass: %s %.1f within %.1f" $what $value $limit]
  }
}

# Early and late rise arrival at a pin, or nothing where the clock does not reach
proc rise_window {clock pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\)\s+r\s+([-0-9.]+):([-0-9.]+)} [string trim $line] -> name early late] && $name eq $clock} {
      return [list $early $late]
    }
  }
  return {}
}

# Delay of the tree inside a hardened block at one of its clock pins, from
# the min and max clock tree paths of its timing view at the pin's slew;
# {0 0} for a macro whose view has none, as a memory
proc view_tree_delay {corner master pin_name slew} {
  global view_text
  set variable EXTRA_LIBS_[string toupper $corner]
  if {![info exists ::env($variable)]} {
    return {0 0}
  }
  foreach file $::env($variable) {
    if {![info exists view_text($file)]} {
      set stream [open $file]
      set view_text($file) [read $stream]
      close $stream
    }
    set text $view_text($file)
    if {![regexp -indices "cell\\s*\\(\"?$master\"?\\)" $text cell]} {
      continue
    }
    set cell [lindex $cell 0]
    set pin [string first "pin(\"$pin_name\")" $text $cell]
    if {$pin < 0} {
      continue
    }
    set end [string first "pin(" $text [expr {$pin + 4}]]
    set body [string range $text $pin [expr {$end < 0 ? "end" : $end}]]
    set delays {}
    foreach {all kind template values} [regexp -all -inline \
      {timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $body] {
      set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
      regexp $pattern $text -> index
      dict set delays $kind [interpolate [split $index ,] [split $values ,] $slew]
    }
    if {[dict size $delays] == 2} {
      return [list [dict get $delays min] [dict get $delays max]]
    }
  }
  return {0 0}
}

proc interpolate {xs ys x} {
  set count [llength $xs]
  if {$count == 1} {
    return [lindex $ys 0]
  }
  for {set i 1} {$i < $count - 1 && $x > [lindex $xs $i]} {incr i} {}
  set x0 [lindex $xs [expr {$i - 1}]]
  set x1 [lindex $xs $i]
  set y0 [lindex $ys [expr {$i - 1}]]
  set y1 [lindex $ys $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / double($x1 - $x0)}]
}

note "clock report of $database"
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  set trees 0
  foreach source [get_property $clock sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [has_clock_tree [$bterm getNet]]} {
      incr trees
    }
  }
  if {!$trees} {
    lappend failures "$name has no tree"
    note "FAIL: $name reaches its sinks through no built tree"
    continue
  }
  set registers [all_registers -clock $clock -edge_triggered -clock_pins]
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend macro_pins $pin
      }
    }
  }
  set sinks {}
  foreach pin $registers {
    if {$pin ni $macro_pins} {
      lappend sinks register $pin
    }
  }
  foreach pin $macro_pins {
    lappend sinks macro $pin
  }

  foreach corner $corners {
    set counts {register 0 macro 0}
    set early_min 1e9
    set late_max -1e9
    foreach kind {all register macro} {
      set low($kind) 1e9
      set high($kind) -1e9
    }
    foreach {kind pin} $sinks {
      set window [rise_window $name $pin $corner]
      if {![llength $window]} {
        continue
      }
      lassign $window early late
      if {$kind eq "macro"} {
        set cell [get_cells -of_objects $pin]
        set slew [get_property $pin slew_max_rise]
        lassign [view_tree_delay $corner [get_property [get_property $cell liberty_cell] name] \
          [get_property [get_property $pin liberty_port] name] $slew] inner_early inner_late
        set early [expr {$early + $inner_early}]
        set late [expr {$late + $inner_late}]
      }
      dict incr counts $kind
      set middle [expr {($early + $late) / 2.0}]
      set pin_name [get_full_name $pin]
      if {$early < $early_min} {
        set early_min $early
        set first $pin_name
      }
      if {$late > $late_max} {
        set late_max $late
        set last $pin_name
      }
      foreach group [list all $kind] {
        set low($group) [expr {min($low($group), $middle)}]
        set high($group) [expr {max($high($group), $middle)}]
      }
    }
    if {[dict get $counts register] + [dict get $counts macro] == 0} {
      lappend failures "$name reaches no register at $corner"
      note "FAIL: $name reaches no register or macro clock pin at the $corner corner"
      continue
    }
    note [format "%s %s: %d register and %d macro clock pins" $name $corner [dict get $counts register] [dict get $counts macro]]
    note [format "  insertion min %.1f ps at %s" $early_min $first]
    note [format "  insertion max %.1f ps at %s" $late_max $last]
    note [format "  skew %.1f ps, registers alone %.1f ps, with derates %.1f ps" \
      [expr {$high(all) - $low(all)}] [expr {$high(register) - $low(register)}] [expr {$late_max - $early_min}]]
    if {[dict get $counts macro]} {
      note [format "  macro clock pins with their own tree %.1f to %.1f ps, registers %.1f to %.1f ps (midway between early and late)" \
        $low(macro) $high(macro) $low(register) $high(register)]
    }
    judge $late_max [dict get $limits insertion] "$name insertion at $corner (ps)"
    judge [expr {$high(all) - $low(all)}] [dict get $limits skew] "$name skew at $corner (ps)"
  }
}

# Memory clock lead: how far each memory's clock pin runs ahead of the
# registers that launch into it (hold into the macro) and of those that
# capture its read data, at each corner with the derates of the constraints.
# Launch registers are taken at their early arrival and the pin at its late
# one, so the worst figure is the one that hold into the macro sees.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $memory_masters} {
    continue
  }
  set macro_pin "[$inst getName]/$memory_clock_pin"
  foreach corner $corners {
    set pin_window [rise_window core_clk $macro_pin $corner]
    if {![llength $pin_window]} {
      lappend failures "$macro_pin unclocked at $corner"
      note "FAIL: no clock arrival at $macro_pin at the $corner corner"
      continue
    }
    set pin_late [lindex $pin_window 1]
    foreach side {in out} {
      set leads {}
      foreach pin [macro_interface_clock_pins $inst $side] {
        set window [rise_window core_clk $pin $corner]
        if {[llength $window]} {
          lappend leads [expr {[lindex $window 0] - $pin_late}]
        }
      }
      if {![llength $leads]} {
        lappend failures "$macro_pin has no $side registers"
        note "FAIL: no clocked $side registers found for $macro_pin"
        continue
      }
      set worst [tcl::mathfunc::min {*}$leads]
      note [format "memory lead %s %s %s: %d registers, worst %.1f ps, mean %.1f ps" $macro_pin $side $corner \
        [llength $leads] $worst [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]]
      if {$side eq "in" && $corner eq "fast" && [info exists memory_lead_floors]} {
        if {![dict exists $memory_lead_floors [$inst getName]]} {
          lappend failures "$macro_pin has no lead floor"
          note "FAIL: no lead floor set for $macro_pin"
        } elseif {round($worst * 10) / 10.0 < [dict get $memory_lead_floors [$inst getName]]} {
          lappend failures "$macro_pin lead at fast"
          note [format "FAIL: %s leads its launching registers by %.1f ps at fast, under release 1.0's %.1f ps" \
            $macro_pin $worst [dict get $memory_lead_floors [$inst getName]]]
        }
      }
    }
  }
}

lassign [slvt_share] slvt total
set share [expr {100.0 * $slvt / max(1, $total)}]
note [format "SLVT: %d of %d cells, %.1f%%" $slvt $total $share]
judge $share [dict get $limits slvt_pct] "SLVT share (%)"

set stream [open $report_file w]
puts $stream [join $lines "\n"]
close $stream
if {[llength $failures]} {
  puts "clock_report: [llength $failures] limits missed in $database"
  exit 1
}
puts "clock_report: every limit met in $database"
