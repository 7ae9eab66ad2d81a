# acq_top power grid: rails and M5/M6 straps under the top's cells, M7, M8
# and M9 straps over everything, each layer joined only to the next

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
stage_paths $design
read_db $design_dir/1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bank columns and the rows of the banks' M6 supply pins
set block [ord::get_db_block]
set core_x [microns [[$block getCoreArea] xMin]]
set core_y [microns [[$block getCoreArea] yMin]]
set centres {}
set pin_rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $bank_master} {
    continue
  }
  set box [$inst getBBox]
  lappend centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "GROUND"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {[$inst getOrient] eq "MX"} {
          set y [expr {[$master getHeight] - $y}]
        }
        lappend pin_rows [microns [expr {[$box yMin] + $y}]]
      }
    }
  }
}
set centres [lsort -real -unique $centres]
set column_pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
set first_centre [lindex $centres 0]

# The drop analysis draws a bank's current from the middle of each supply
# pin, so a pair of M7 and of M9 straps stands on every bank's centre line.
# Their pitches divide the bank columns' pitch for that.
set m7_pitch [expr {$column_pitch / $m7_per_column}]
set m7_offset [expr {fmod($first_centre - $m7_gap / 2 - $m7_width / 2 - $core_x, $m7_pitch)}]
set m9_pitch [expr {$column_pitch / $m9_per_column}]
set m9_offset [expr {fmod($first_centre - $m9_gap / 2 - $m9_width / 2 - $core_x, $m9_pitch)}]

# M8 pairs at the pins' pitch, with the VSS strap on the mean phase of the
# VSS pins of both bank rows and VDD half a pitch away. Long M8 edges must
# stand 1 um apart, which leaves no room for a pair at half the pitch.
set sum 0.0
set count 0
foreach y $pin_rows {
  set sum [expr {$sum + fmod($y, $bank_pin_pitch)}]
  incr count
}
set m8_pitch $bank_pin_pitch
set m8_phase [expr {$sum / $count}]
set m8_offset [expr {fmod($m8_phase + $m8_pitch / 2 - $m8_width / 2 - $core_y + 100 * $m8_pitch, $m8_pitch)}]
puts [format "grid: bank centres %s, M7 pitch %.4f, M8 pitch %.2f at phase %.3f, M9 pitch %.4f" \
  $centres $m7_pitch $m8_pitch $m8_phase $m9_pitch]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_gap - $m7_width}] \
  -pitch $m7_pitch -offset $m7_offset -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_gap - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset

# Cut pitches keep the V6 cuts 46 nm apart and the V7 and V8 arrays at the
# deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# banks: their M6 pins reached from the M7 straps that cross them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master \
  -halo [list $bank_halo $bank_halo $bank_halo $bank_halo]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 1_power
