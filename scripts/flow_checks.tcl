# Findings of a level's final layout, for the gate in scripts/flow_gate.py

set level $::env(CHECK_LEVEL)
source flow/common/load.tcl
source flow/$level/settings.tcl
stage_paths $design
set final_dir $design_dir/final

# One line a finding, "finding KEY FIGURE DETAIL" with the key made of the
# design, the check and the item, and one a check, "check NAME ran COUNT" or
# "check NAME failed REASON". Lines that start with # are for the reader.
set results [open [expr {[info exists ::env(CHECK_OUTPUT)] ? $::env(CHECK_OUTPUT) : "$design_dir/flow_checks.txt"}] w]
puts $results "# $design $final_dir/final.odb"

proc finding {check item figure detail} {
  global results design found
  set item [string map {\\ {} " " _ : _} $item]
  puts $results "finding $design.$check.$item $figure [string map {\\ {}} $detail]"
  incr found
}

proc note {check text} {
  global results
  puts $results "# $check: $text"
}

# A check that stops on an error writes why, and the gate fails on that line
proc run_check {name body} {
  global results found
  set found 0
  if {[catch {apply [list {} $body]} message]} {
    puts $results "check $name failed [string map {\n { }} $message]"
  } else {
    puts $results "check $name ran $found"
  }
  flush $results
}

proc older {file than} {
  return [expr {[file mtime $file] < [file mtime $than]}]
}

proc inside {box area} {
  return [expr {[$box xMin] >= [$area xMin] && [$box yMin] >= [$area yMin] \
    && [$box xMax] <= [$area xMax] && [$box yMax] <= [$area yMax]}]
}

proc overlap_area {a b} {
  set dx [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
  set dy [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
  return [expr {$dx > 0 && $dy > 0 ? [microns $dx] * [microns $dy] : 0.0}]
}

# Tracks of a layer across its direction, as {origin lines step}
proc track_patterns {block layer} {
  set grid [$block findTrackGrid $layer]
  set patterns {}
  if {[$layer getDirection] eq "HORIZONTAL"} {
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
      lappend patterns [$grid getGridPatternY $index]
    }
  } else {
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
      lappend patterns [$grid getGridPatternX $index]
    }
  }
  return $patterns
}

# signal pins off every track of their layer
proc off_track_pins {inst} {
  set block [ord::get_db_block]
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
      } else {
        set centre [expr {([$rect xMin] + [$rect xMax]) / 2}]
      }
      set on_track 0
      foreach pattern [track_patterns $block $layer] {
        lassign $pattern origin lines step
        set offset [expr {$centre - $origin}]
        if {$offset % $step == 0 && $offset >= 0 && $offset / $step < $lines} {
          set on_track 1
        }
      }
      if {!$on_track} {
        incr count
      }
      break
    }
  }
  return $count
}

# Router markers by type and layer. The report must be newer than the
# database that its routing step read, or it is left from an earlier run.
run_check drc {
  set report $::env(DRC_REPORT)
  if {![file exists $report]} {
    error "no router report $report"
  }
  if {[older $report $::env(ROUTE_INPUT)]} {
    error "$report is older than $::env(ROUTE_INPUT)"
  }
  set stream [open $report]
  set lines [split [read $stream] \n]
  close $stream
  set counts {}
  set reported 0
  foreach line $lines {
    if {[regexp {^\s*violation type:\s*(.+?)\s*$} $line -> type]} {
      set type [string map {" " _} $type]
      incr reported
    } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} \
        $line -> x0 y0 x1 y1 layer]} {
      if {![dict exists $counts $type.$layer]} {
        dict set firsts $type.$layer "($x0 $y0) to ($x1 $y1)"
      }
      dict incr counts $type.$layer
    }
  }
  set boxed 0
  dict for {item count} $counts {
    finding drc $item $count "markers, the first at [dict get $firsts $item] um"
    incr boxed $count
  }
  if {$reported != $boxed} {
    error "$reported markers in $report, $boxed of them with a box"
  }
  note drc "$reported markers in $report"
}

# The database is loaded as the final stage does. The constraints of every
# mode are then read again, as after the clock tree, to keep their warnings.
set loaded [catch {
  set ::clock_tree_built 1
  load_stage_corners $final_dir/final.odb {slow fast} $timed_modes
  tee -quiet -variable sdc_warnings(func) [list read_sdc $sdc_file]
  foreach {mode file} $timed_modes {
    tee -quiet -variable sdc_warnings($mode) [list read_sdc -mode $mode $file]
  }
  propagate_clocks
} load_error]

proc design_check {name body} {
  global loaded load_error
  if {$loaded} {
    run_check $name [list error "could not load the design: $load_error"]
  } else {
    run_check $name $body
  }
}

# constraints that match nothing
design_check sdc {
  global sdc_warnings
  foreach mode [array names sdc_warnings] {
    foreach line [split $sdc_warnings($mode) \n] {
      if {![regexp {WARNING[^\]]*\]\s*(.*)} $line -> text]} {
        continue
      }
      if {[regexp {^(\w+) '([^']*)' not found} $text -> kind name] || [regexp {^there is no (\w+) '([^']*)'} $text -> kind name]} {
        set item $mode.$kind.$name
      } elseif {[regexp {^(\w+) does nothing} $text -> command]} {
        set item $mode.$command.empty
      } else {
        continue
      }
      dict incr unmatched $item
      dict set texts $item $text
    }
  }
  note sdc "[llength [array names sdc_warnings]] modes read"
  if {[info exists unmatched]} {
    dict for {item count} $unmatched {
      finding sdc $item $count "warnings while the constraints were read: [dict get $texts $item]"
    }
  }
}

# setup and hold on the final parasitics
design_check timing {
  global final_dir
  set spef $final_dir/final.spef
  if {![file exists $spef] || [older $spef $final_dir/final.odb]} {
    error "no parasitics from the final database ($spef)"
  }
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
  foreach scene [sta::scenes] {
    set name [$scene name]
    set mode [sta::scene_mode_name $scene]
    set corner [regsub "^${mode}_" $name {}]
    foreach {check side} {setup max hold min} {
      set worst [worst_slack -$side -scene $name]
      note timing [format "%s %s worst slack %.1f ps" $check ${mode}_$corner $worst]
      if {$worst >= 0} {
        continue
      }
      set paths [find_timing_paths -path_delay $side -scenes $name -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0.0]
      set total 0.0
      set endpoints 0
      foreach path $paths {
        if {[get_property $path slack] < 0} {
          set total [expr {$total + [get_property $path slack]}]
          incr endpoints
        }
      }
      set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
      finding timing $check.${mode}_$corner [format %.1f $worst] \
        [format "ps worst slack, %d endpoints below zero, %.1f ps in all, the worst at %s" $endpoints $total $endpoint]
    }
  }
}

# Unconstrained endpoints that the timer lists, as pins
proc unconstrained_pins {} {
  tee -quiet -variable text {check_setup -verbose -unconstrained_endpoints}
  set count 0
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $line -> count] || [string match {\[WARNING *} $line]} {
      continue
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string trim $line] ne ""} {
      error "unexpected line from check_setup: $line"
    }
  }
  if {[llength $pins] != $count} {
    error "the timer counts $count unconstrained endpoints and lists [llength $pins]"
  }
  return $pins
}

# The timer also lists endpoints that are untimed on purpose. An input port
# that drives nothing has no timing check, and an endpoint whose every path
# a false path of the constraints cuts (a scan chain's first flop in the
# functional mode) is timed once those false paths are unset. Both are
# counted apart. What is left is grouped by name with the bit indices left
# out, so that a bus is one finding.
design_check unconstrained {
  global timed_modes sdc_file
  set block [ord::get_db_block]
  set mode_files [concat [list func $sdc_file] $timed_modes]
  foreach {mode file} $mode_files {
    set_mode $mode
    set unread {}
    set candidates {}
    foreach pin [unconstrained_pins] {
      set port [$block findBTerm [string map {\\ {}} $pin]]
      if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [[$port getNet] getITermCount] == 0} {
        lappend unread $pin
      } else {
        lappend candidates $pin
      }
    }
    if {[llength $unread]} {
      note unconstrained "[llength $unread] input ports in the $mode mode drive nothing: [join $unread]"
    }

    set excepted {}
    if {[llength $candidates]} {
      set stream [open $file]
      set false_paths [lsearch -all -inline -regexp [split [read $stream] \n] {^\s*set_false_path\s}]
      close $stream
      foreach line $false_paths {
        eval [regsub {^\s*set_false_path} $line unset_path_exceptions]
      }
      set still [unconstrained_pins]
      foreach pin $candidates {
        if {$pin ni $still} {
          lappend excepted $pin
        }
      }
      note unconstrained "[llength $excepted] endpoints in the $mode mode are untimed only by the [llength $false_paths] false paths of $file: [join $excepted]"
    }

    set groups {}
    foreach pin $candidates {
      if {$pin ni $excepted} {
        dict lappend groups [regsub -all {\[\d+\]} $pin {[*]}] $pin
      }
    }
    dict for {group pins} $groups {
      set shown [lrange $pins 0 7]
      if {[llength $pins] > 8} {
        lappend shown "and [expr {[llength $pins] - 8}] more"
      }
      finding unconstrained $mode.$group [llength $pins] "endpoints with no timing check in the $mode mode: [join $shown]"
    }
    note unconstrained "[expr {[llength $unread] + [llength $candidates]}] endpoints listed by the timer in the $mode mode"
  }
  set_mode func
}

# Macros inside the core, on the manufacturing grid, with their signal pins
# on the routing tracks (the grid that the floorplan snaps them to), fixed,
# and clear of each other and of every standard cell
design_check macros {
  global design
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    error "no macros in $design"
  }
  note macros "[llength $macros] macros"
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![inside $box [$block getDieArea]]} {
      finding macros $name.outside_die 1 "macro box ([microns [$box xMin]] [microns [$box yMin]]) to ([microns [$box xMax]] [microns [$box yMax]]) um"
    } elseif {![inside $box [$block getCoreArea]]} {
      finding macros $name.outside_core 1 "macro box ([microns [$box xMin]] [microns [$box yMin]]) to ([microns [$box xMax]] [microns [$box yMax]]) um"
    }
    if {$x % $grid || $y % $grid} {
      finding macros $name.off_grid 1 "origin ([microns $x] [microns $y]) um off the [microns $grid] um grid"
    }
    set off_track [off_track_pins $inst]
    if {$off_track} {
      finding macros $name.off_track $off_track "signal pins between the tracks of their layer"
    }
    if {![$inst isFixed]} {
      finding macros $name.not_fixed 1 "placement status [$inst getPlacementStatus]"
    }
    foreach other [lrange $macros [lsearch $macros $inst]+1 end] {
      set area [overlap_area $box [$other getBBox]]
      if {$area > 0} {
        finding macros $name.overlaps.[$other getName] [format %.3f $area] "um2 shared with another macro"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      if {[overlap_area $box [$macro getBBox]] > 0} {
        dict lappend covered [$macro getName] [$inst getName]
      }
    }
  }
  if {[info exists covered]} {
    dict for {name cells} $covered {
      finding macros $name.covers_cells [llength $cells] "standard cells under the macro, such as [lindex $cells 0]"
    }
  }
}

# supply pins and supply nets
design_check supply {
  global design design_dir
  set block [ord::get_db_block]
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      set wanted [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
      set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {$net_name ne $wanted} {
        set item pin.[[$inst getMaster] getName].[[$iterm getMTerm] getName]
        dict lappend misplaced $item "[$inst getName] on $net_name"
      }
    }
  }
  if {[info exists misplaced]} {
    dict for {item where} $misplaced {
      finding supply $item [llength $where] "supply pins off their net, such as [lindex $where 0]"
    }
  }
  set supplies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    incr supplies
    set name [$net getName]
    set errors $design_dir/flow_checks_$name.rpt
    file delete $errors
    if {[catch {check_power_grid -net $name -error_file $errors} message] || [file exists $errors]} {
      if {![file exists $errors]} {
        error "check_power_grid on $name: $message"
      }
      finding supply grid.$name 1 "supply net not whole, see $errors"
    }
  }
  if {$supplies == 0} {
    error "no supply nets in $design"
  }
  note supply "$pins supply pins and $supplies supply nets"
}

# Signal nets with no wire, then opens. The extractor stops on a net whose
# metal misses one of its pins and names every such net.
design_check nets {
  global platform_dir
  set block [ord::get_db_block]
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      incr routed
      continue
    }
    set ends [llength [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]]
    incr ends [llength [$net getBTerms]]
    if {$ends >= 2} {
      finding nets unrouted.[$net getName] $ends "pins and ports on a net with no routed wire"
    }
  }
  if {[catch {tee -quiet -variable text [list extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules]} message]} {
    set opens 0
    foreach line [split $text \n] {
      if {[regexp {[Nn]et (\S+) is open} $line -> name]} {
        finding nets open.$name 1 "net whose metal misses some of its pins"
        incr opens
      }
    }
    if {$opens == 0} {
      error "extraction failed: $message"
    }
  }
  note nets "$routed signal nets with wires, extracted"
}

close $results
