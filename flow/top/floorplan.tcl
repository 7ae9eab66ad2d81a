# acq_top floorplan: eight banks around the spine, channels, pins and scan flops

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
stage_paths $design
load_netlist $design slow

# banks by index, from their instance names
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master && [regexp -- $bank_pattern [string map {\\ {}} [$inst getName]] -> index]} {
    dict set banks $index $inst
  }
}
if {[dict size $banks] != 2 * $bank_columns} {
  error "expected [expr {2 * $bank_columns}] banks, found [dict size $banks]"
}
lassign [master_size $bank_master] bank_width bank_height

# Bank origins sit on a 0.432 um grid in x, where the top's M5 tracks meet
# the bank's own and the sites line up, and on whole rows in y.
set column_x {}
set x [snap_up [expr {$core_margin + $west_column}] 0.432]
for {set column 0} {$column < $bank_columns} {incr column} {
  lappend column_x $x
  set x [snap_up [expr {$x + $bank_width + $channel_width}] 0.432]
}
set die_width [snap_up [expr {[lindex $column_x end] + $bank_width + $core_margin}] 0.054]
set bottom_y [snap_up $core_margin 0.27]
set top_y [snap_up [expr {$bottom_y + $bank_height + $spine_height}] 0.27]
set die_height [snap_up [expr {$top_y + $bank_height + $core_margin}] 0.27]
set spine [list [expr {$bottom_y + $bank_height}] $top_y]
puts [format "die: %.3f x %.3f um, banks %.3f x %.3f um, spine %.2f um, channels %.2f um" \
  $die_width $die_height $bank_width $bank_height [expr {$top_y - $bottom_y - $bank_height}] \
  [expr {[lindex $column_x 1] - [lindex $column_x 0] - $bank_width}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# bottom row R0, top row mirrored so that its port edges face the spine
dict for {index inst} $banks {
  set column [expr {$index % $bank_columns}]
  if {$index < $bank_columns} {
    place_fixed_macro $inst [lindex $column_x $column] $bottom_y R0
  } else {
    place_fixed_macro $inst [lindex $column_x $column] $top_y MX
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $bank_halo -halo_width_y $bank_halo
report_rows

# The reserve in the north-west corner is kept clear of the placer, and
# gets spare cells of its own once the design is placed
set reserve [list $core_margin [expr {$die_height - $core_margin - $reserve_height}] \
  [expr {[lindex $column_x 0] - $bank_halo}] [expr {$die_height - $core_margin}]]
create_blockage -region $reserve -soft

# Samples enter on the west edge and reports leave on the east edge, both
# at the spine. The bus, clocks, resets and scan enter on the south edge at
# the central channel, up which the clock trunk and the bus run.
set central_left [expr {[lindex $column_x 1] + $bank_width}]
set central_right [lindex $column_x 2]
set central [expr {($central_left + $central_right) / 2}]
# The pin placer holds a pin's centre to its region, so the regions stand
# in from the banks' edges by the bank halo, or a pin at the end overhangs
# the bank row (smp_valid did, by 10 nm).
lassign $spine spine_low spine_high
set pin_low [expr {$spine_low + $bank_halo}]
set pin_high [expr {$spine_high - $bank_halo}]
set_io_pin_constraint -region left:$pin_low-$pin_high -pin_names [get_ports smp_*]
set_io_pin_constraint -region right:$pin_low-$pin_high -pin_names [get_ports rpt_*]
set south_pins [get_ports {h* core_* scan_* test_mode}]
set_io_pin_constraint -region bottom:[expr {$central_left + $bank_halo}]-[expr {$central_right - $bank_halo}] \
  -pin_names $south_pins
set clock_x $central
foreach port $clock_ports {
  place_pin -pin_name $port -layer M5 -location [list $clock_x 0] -pin_size {0.024 0.4} -force_to_die_boundary
  set clock_x [expr {$clock_x + 1.0}]
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

swap_scan_flops $scan_enable_port $scan_exclude
report_row_utilization
save_stage 1_floorplan
