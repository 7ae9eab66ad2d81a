# acq_top static IR drop at the typical corner, fed from bumps on M9. Each
# rail has a bump every bump_pitch in both directions, centred on the die,
# the two rails offset by half a pitch, and each bump feeds the M9 straps of
# its net under its pad at four points a strap. The banks draw bank_watts each at their pins.
# The points also go out as the sources of the sign-off configuration.

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
stage_paths $design
load_stage $design_dir/2_place.odb typical
estimate_parasitics -placement
report_power

set_upper_layer_resistance
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]
set die [$block getDieArea]
set pitch [dbu $bump_pitch]
set half_pad [dbu [expr {$bump_size / 2}]]

# feed points: on each M9 strap of the net under a pad, at a quarter,
# half and three quarters of the pad and its lower edge
proc bump_points {net offset} {
  global block die pitch half_pad m9
  set straps {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getTechLayer] eq $m9} {
        lappend straps [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
      }
    }
  }
  set points {}
  set first_x [expr {[$die xMin] + ([$die dx] % $pitch) / 2 + $offset}]
  set first_y [expr {[$die yMin] + ([$die dy] % $pitch) / 2 + $offset}]
  for {set x $first_x} {$x < [$die xMax]} {incr x $pitch} {
    for {set y $first_y} {$y < [$die yMax]} {incr y $pitch} {
      foreach strap $straps {
        lassign $strap x0 x1 y0 y1
        if {$x1 < $x - $half_pad || $x0 > $x + $half_pad} {
          continue
        }
        foreach step {0 1 2 3} {
          set point_y [expr {$y - $half_pad + (2 * $step + 1) * $half_pad / 4}]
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
puts $toml "\[power\]"
foreach {net_name level offset} [list VDD $supply_volts 0 VSS 0.0 [expr {$pitch / 2}]] {
  set net [$block findNet $net_name]
  set points [bump_points $net $offset]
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
