# acq_bank floorplan: core sized from the netlist, macros, taps, pins and scan flops

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
stage_paths $design
load_netlist $design slow

# macros and their sizes
foreach {role spec} $bank_macros {
  lassign $spec pattern master orientation
  set macro($role) [find_macro $pattern $master]
  set orient($role) $orientation
  lassign [master_size $master] width($role) height($role)
}

# Each pin channel holds the interface registers of the two macros that face
# it, and the hold buffers on their inputs
set accumulator_master [lindex [dict get $bank_macros coh_i] 1]
set inputs [macro_pin_count $accumulator_master INPUT]
set outputs [macro_pin_count $accumulator_master OUTPUT]
set flop_area [lib_cell_area $channel_flop]
set buffer_area [lib_cell_area $hold_buffer]
set channel_cells [expr {2 * ($inputs * ($flop_area + $hold_buffers_per_input * $buffer_area) + $outputs * $flop_area)}]
set channel_rows [expr {$channel_cells / ($channel_density * $height(coh_i))}]
set channel [snap_up [expr {$channel_rows + 2 * $macro_halo}] 0.054]
puts [format "channel: %d inputs and %d outputs a macro, %.0f um2 of cells, %.2f um of rows, %.3f um wide" \
  $inputs $outputs $channel_cells $channel_rows $channel]

# Accumulator row from the west edge. I and Q face each other across one
# channel, A and B across the other, and Q stands back to back with A.
set x(coh_i) 0.0
set x(coh_q) [expr {$width(coh_i) + $channel}]
set x(nc_a) [expr {$x(coh_q) + $width(coh_q)}]
set x(nc_b) [expr {$x(nc_a) + $width(nc_a) + $channel}]
set accumulator_end [expr {$x(nc_b) + $width(nc_b)}]

# The width gives the target utilization on row area, with each flop
# counted at its scan size and the taps estimated.
set core_height [expr {$core_rows * 0.27}]
set cell_area [netlist_cell_area]
lassign [master_size $tap_master] tap_width tap_height
set tap_area [expr {$tap_width * $tap_height}]
set core_width [expr {$accumulator_end + $width(context) + 40.0}]
for {set pass 0} {$pass < 3} {incr pass} {
  set outlines {}
  foreach role {coh_i coh_q nc_a nc_b} {
    lappend outlines [list $x($role) 0.0 [expr {$x($role) + $width($role)}] $height($role)]
  }
  lappend outlines [list [expr {$core_width - $width(code)}] 0.0 $core_width $height(code)]
  lappend outlines [list [expr {$core_width - $width(context)}] [expr {$core_height - $height(context)}] $core_width $core_height]
  set blocked [union_area [blocked_rects $outlines $macro_halo [list 0 0 $core_width $core_height]]]
  set taps [expr {$core_rows * ceil($core_width / $tap_distance)}]
  set needed [expr {($cell_area + $taps * $tap_area) / $target_utilization}]
  set core_width [snap_up [expr {($needed + $blocked) / $core_height}] 0.054]
}

# the fixed outline, where the settings give one
if {[info exists fixed_core_width]} {
  set utilization [expr {100.0 * ($cell_area + $taps * $tap_area) / ($fixed_core_width * $core_height - $blocked)}]
  puts [format "core: width fixed at %.3f um, where %.3f um would give %.0f%%; cells fill %.1f%% of the rows" \
    $fixed_core_width $core_width [expr {100 * $target_utilization}] $utilization]
  set core_width $fixed_core_width
}

# keep a band of logic between the noncoherent pair and the code macro
set logic_gap [expr {$core_width - $width(code) - $accumulator_end}]
if {$logic_gap < $min_logic_band + 2 * $macro_halo} {
  set core_width [snap_up [expr {$accumulator_end + $width(code) + $min_logic_band + 2 * $macro_halo}] 0.054]
  puts "warning: core widened to $core_width um to keep the band beside the code macro"
}
puts [format "core: %.3f x %.3f um, %.0f um2 of cells with scan and taps, %.0f um2 blocked by macros and halos" \
  $core_width $core_height [expr {$cell_area + $taps * $tap_area}] $blocked]

# A thin margin keeps the rails and straps off the die edge, so that the
# only supply pins are the M6 straps.
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Accumulators stand on the south edge. Code and context stand on the east
# edge, pins west. Macro pins land on M4 tracks only with the macro at a
# multiple of 48 nm, so each sits up to that much inside its core edge.
set east [expr {$core_margin + $core_width}]
set south [snap_up $core_margin 0.048]
foreach role {coh_i coh_q nc_a nc_b} {
  place_fixed_macro $macro($role) [expr {$core_margin + $x($role)}] $south $orient($role)
}
place_fixed_macro $macro(code) [expr {$east - $width(code)}] $south $orient(code)
place_fixed_macro $macro(context) [expr {$east - $width(context)}] \
  [snap_down [expr {$core_margin + $core_height - $height(context)}] 0.048] $orient(context)

# rows stop at the halos, and the row ends get taps too
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
report_rows

# Every signal pin is on the north edge, clear of the context macro.
# The clock pin is fixed at the middle of that span, under the top's spine.
set pin_end [snap_down [expr {$east - $width(context) - $macro_halo}] 0.048]
set_io_pin_constraint -region top:1.0-$pin_end -pin_names [get_ports *]
place_pin -pin_name $clock_port -layer $pin_layer -location [list [expr {$pin_end / 2}] $die_height] \
  -pin_size {0.024 0.4} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers $pin_layer

swap_scan_flops $scan_enable_port $scan_exclude
report_row_utilization
save_stage 1_floorplan
