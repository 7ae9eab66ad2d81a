# Floorplan helpers: finding macros, sizing the core, row geometry

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# The one instance of a master whose name matches the pattern, whatever
# separator synthesis kept in the flattened hierarchy.
proc find_macro {pattern master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $master_name} {
      continue
    }
    if {[regexp -- $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master_name matching '$pattern', found [llength $found]"
  }
  return [lindex $found 0]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Signal pins of a macro master, by direction
proc macro_pin_count {master_name direction} {
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne $direction} {
      continue
    }
    incr count
  }
  return $count
}

proc lib_cell_area {cell_name} {
  return [get_property [lindex [get_lib_cells */$cell_name] 0] area]
}

# Area of the union of rectangles {x0 y0 x1 y1}, by a sweep over x
proc union_area {rects} {
  set xs {}
  foreach rect $rects {
    lappend xs [lindex $rect 0] [lindex $rect 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set top -1e9
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$y1 <= $top} {
        continue
      }
      set covered [expr {$covered + $y1 - max($y0, $top)}]
      set top $y1
    }
    set area [expr {$area + $covered * ($right - $left)}]
  }
  return $area
}

# Macro outlines grown by the row halo and clipped to the core
proc blocked_rects {rects halo core} {
  lassign $core cx0 cy0 cx1 cy1
  set grown {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend grown [list [expr {max($cx0, $x0 - $halo)}] [expr {max($cy0, $y0 - $halo)}] \
      [expr {min($cx1, $x1 + $halo)}] [expr {min($cy1, $y1 + $halo)}]]
  }
  return $grown
}

# Standard-cell area of the netlist, with each flop counted at its scan
# twin's size since the swap comes after the core is sized.
proc netlist_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [[ord::get_db] findMaster [lindex $twin 0]]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc row_area {} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  return $area
}

# Cells in rows, taps included, fill and decap left out
proc placed_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc place_fixed_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-32s %-3s at (%8.3f %8.3f) to (%8.3f %8.3f)" [$inst getName] $orientation \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
