# Stage reports: utilization on row area, timing summary, congestion

proc report_rows {} {
  set rows [[ord::get_db_block] getRows]
  set shortest 1e9
  foreach row $rows {
    set shortest [expr {min($shortest, [microns [[$row getBBox] dx]])}]
  }
  puts [format "rows: %d pieces, %.0f um2, shortest %.2f um" [llength $rows] [row_area] $shortest]
}

proc report_row_utilization {} {
  set cells [placed_cell_area]
  set rows [row_area]
  puts [format "utilization: %.0f um2 of cells on %.0f um2 of rows, %.1f%%" $cells $rows [expr {100.0 * $cells / $rows}]]
  return [expr {$cells / $rows}]
}

proc report_timing_summary {label} {
  puts "timing ($label):"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay max -sort_by_slack -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Worst setup and hold slack of each scene (corner, or mode and corner)
proc report_scene_slacks {label} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "slack (%s) %s: setup %.1f, hold %.1f" $label $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
}

# Share of each threshold flavor among standard cells, taps and fill left out
proc report_vt_mix {} {
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(\w+)$} $name -> flavor]} {
      dict incr counts $flavor
      incr total
    }
  }
  set line "threshold mix:"
  dict for {flavor count} $counts {
    append line [format " %s %d (%.1f%%)" $flavor $count [expr {100.0 * $count / $total}]]
  }
  puts $line
  return $counts
}

# Power of one instance in watts, from the loaded corner and activity
proc instance_power {name} {
  with_output_to_variable text [list report_power -instances [get_cells $name] -digits 9]
  foreach line [split $text "\n"] {
    if {[llength $line] == 5 && [lindex $line end] eq $name} {
      return [lindex $line 3]
    }
  }
  return 0.0
}

# Static drop of a supply net, fed at its pins, with the macros' own
# figures added to their Liberty power
proc report_ir_drop {net volts supply limit_pct macro_watts} {
  global design_dir
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_watts $master]} {
      set name [$inst getName]
      set_pdnsim_inst_power -inst $name -power [expr {[instance_power $name] + [dict get $macro_watts $master]}]
    }
  }
  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltage_file $design_dir/ir_$net.csv
  analyze_power_grid -net $net -voltage_file $voltage_file

  set worst 0.0
  set where ""
  set stream [open $voltage_file]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields 5] - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $stream
  set share [expr {100.0 * $worst / $supply}]
  puts [format "ir: %s worst drop %.2f mV, %.2f%% of %.2f V against %.1f%%, at %s" $net [expr {1e3 * $worst}] $share $supply $limit_pct $where]
  return $share
}
