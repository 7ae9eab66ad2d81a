# acq_top static IR drop at the typical corner, fed from bumps on M9.
# Each rail has a bump every bump_pitch in both directions, and the two
# rails sit half a pitch apart in x and y, so that together they form one
# checkerboard. A bump feeds the M9 straps of its net
# under its pad at four points a strap, and the points also go out as the
# sources of the sign-off configuration. The banks draw bank_watts each
# over their M6 supply pins, and the top's own cells run at the workload's
# activity.

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
stage_paths $design
set database [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "$design_dir/2_place.odb"}]
set ::clock_tree_built [expr {[file tail $database] ne "2_place.odb"}]
load_stage $database typical
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set_power_activity -global -activity $top_activity
report_power

set_upper_layer_resistance
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]
set die [$block getDieArea]
set pitch [dbu $bump_pitch]
set half_pad [dbu [expr {$bump_size / 2}]]

# Both rails' bumps together step by half a pitch, VDD's half a pitch up
# from VSS's and VSS's half a pitch east. In x a VDD and a VSS column stand
# a quarter pitch either side of the central channel, which holds the
# queues and the clock root; in y the bumps are centred on the die.
set central_left 0
set central_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master && [regexp -- $bank_pattern [string map {\\ {}} [$inst getName]] -> index]} {
    if {$index == $bank_columns / 2 - 1} {
      set central_left [[$inst getBBox] xMax]
    } elseif {$index == $bank_columns / 2} {
      set central_right [[$inst getBBox] xMin]
    }
  }
}
set step [expr {$pitch / 2}]
set anchor [expr {($central_left + $central_right) / 2 - $step / 2}]

# Bump centres along one axis from the first at or after low, a pitch
# apart. A rail whose bumps stop over half a pitch short of an edge gets
# one more there, so that no corner is left to the other rail.
proc bump_axis {low high first} {
  global pitch half_pad
  while {$first - $pitch - $half_pad >= $low} {
    set first [expr {$first - $pitch}]
  }
  set centres {}
  if {$first - $low > $pitch / 2 + $half_pad} {
    lappend centres [expr {$low + $half_pad}]
  }
  for {set centre $first} {$centre + $half_pad <= $high} {incr centre $pitch} {
    lappend centres $centre
  }
  if {$high - [lindex $centres end] > $pitch / 2 + $half_pad} {
    lappend centres [expr {$high - $half_pad}]
  }
  return $centres
}

# Feed points on each M9 strap of the net under a pad, at a quarter,
# half and three quarters of the pad and its lower edge
proc bump_points {net offset_x offset_y} {
  global die pitch half_pad m9 step anchor
  set straps {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
        lappend straps [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
      }
    }
  }
  set first_x [expr {$anchor + $offset_x}]
  set first_y [expr {[$die yMin] + ([$die dy] - $step * (([$die dy] - 2 * $half_pad) / $step)) / 2 + $offset_y}]
  set points {}
  foreach x [bump_axis [$die xMin] [$die xMax] $first_x] {
    foreach y [bump_axis [$die yMin] [$die yMax] $first_y] {
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        if {$x1 < $x - $half_pad || $x0 > $x + $half_pad} {
          continue
        }
        foreach quarter {0 1 2 3} {
          set point_y [expr {$y - $half_pad + (2 * $quarter + 1) * $half_pad / 4}]
          if {$point_y > $y0 && $point_y < $y1} {
            lappend points [list [expr {($x0 + $x1) / 2}] $point_y [expr {$x1 - $x0}]]
          }
        }
      }
    }
  }
  return $points
}

# The solver feeds a net over its pins, so the M9 pins stay as straps and
# the feed points become the only pins. None of this is saved.
set toml [open $design_dir/power_sources.toml w]
puts $toml "# Feed points under the supply bumps, written by flow/top/ir.tcl from the\n# routed top (make sources-top). Sign-off reads them through\n# signoff/acq_top.toml."
puts $toml "\[power\]"
foreach {net_name level offset_x offset_y} [list VDD $supply_volts 0 $step VSS 0.0 $step 0] {
  set net [$block findNet $net_name]
  set points [bump_points $net $offset_x $offset_y]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set source [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  set listed {}
  foreach point $points {
    lassign $point x y width
    odb::dbBox_create $source $m9 [expr {$x - $width / 2}] [expr {$y - 100}] [expr {$x + $width / 2}] [expr {$y + 100}]
    lappend listed [format {["M9", %.3f, %.3f]} [microns $x] [microns $y]]
  }
  $source setPlacementStatus FIRM
  puts $toml "sources.$net_name = \[[join $listed {, }]\]"
  puts "ir: $net_name fed at [llength $points] points under its bumps"
  report_ir_drop $net_name $level $supply_volts $ir_drop_limit_pct [list $bank_master $bank_watts]
}
close $toml
