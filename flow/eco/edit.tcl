# acq_top-eco on the routed base top: the copied cones, the sample pins on
# the north edge, clocks and scan for the new registers, routing and fill

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../top/clock.tcl
source [file dirname [info script]]/procs.tcl
stage_paths acq_top
set timed_modes [list shift [file dirname $sdc_file]/acq_top_shift.sdc]
set stage_start [clock seconds]
set ::clock_tree_built 1
open_top_stage $::env(BASE_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

read_scene_parasitics $::env(BASE_SPEF)
report_port_paths "base layout, revised constraints"
follow_edits

# The base holds its port nets so that no repair takes a port's buffer out.
# The edit moves rpt_ready and the report outputs onto new registers, so it
# lets them go, and holds them again before its own repairs.
unset_dont_touch [held_port_nets]
puts "constant trees: [hold_constant_trees [list $scan_enable_port test_mode] 0] nets let go"

# registers of the base by location, for clocks and scan
set groups [scan_flops_by_clock]
set core_flops [dict get $groups $core_clock]
set scan_pairs [synchronizer_pairs [concat {*}[dict values $groups]] $scan_clock_of]

# gates and registers of the copied cones
set patch [read_patch $::env(ECO_PATCH)]
set patch_nets {}
set port_nets {}
set patch_cells {}
set spares [lsort -dictionary [lsearch -all -inline -glob [lmap flop $core_flops {$flop getName}] $spare_flop_pattern]]
set new_flops {}
set reused {}
foreach {name master} [dict get $patch cells] {
  set cell [odb::dbInst_create $block [$db findMaster $master] eco[patch_net_stem $name]]
  dict set patch_cells $name $cell
}
foreach {name master} [dict get $patch registers] {
  if {[string match $sample_registers $name] && [llength $spares]} {
    set spares [lassign $spares spare]
    set flop [$block findInst $spare]
    $flop rename [patch_name $name]
    [$flop findITerm D] disconnect
    lappend reused $flop
    puts "eco: $spare holds $name"
  } else {
    set flop [odb::dbInst_create $block [$db findMaster [lindex [scan_twin $master] 0]] [patch_name $name]]
    [$flop findITerm QN] connect [odb::dbNet_create $block eco_[patch_net_stem $name]_q]
    lappend new_flops $flop
  }
  dict set patch_cells $name $flop
}
puts "eco: [expr {[llength [dict get $patch cells]] / 2}] gates, [llength $new_flops] new registers and [llength $reused] spare flops"

foreach {name pin reference} [dict get $patch pins] {
  set iterm [[dict get $patch_cells $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $name has no pin $pin"
  }
  $iterm connect [patch_net $reference]
}

# The changed registers and the output buffers take the copied cones. The
# nets that they let go are swept with every gate left driving nothing.
set released {}
foreach {name pin reference} [dict get $patch endpoints] {
  set iterm [[$block findInst [patch_name $name]] findITerm $pin]
  lappend released [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [patch_net $reference]
}
foreach {port reference} [dict get $patch outputs] {
  set buffer [[driver_iterm [[$block findBTerm $port] getNet]] getInst]
  set input [$buffer findITerm A]
  lappend released [[$input getNet] getName]
  $input disconnect
  $input connect [patch_net $reference]
}
puts "eco: [sweep $released] dead cells of the base cones removed"

# sample pins over the reserve, each with its port buffer below it
set die_top [microns [[$block getDieArea] yMax]]
set x $sample_pin_start
foreach port $sample_ports {
  set net [[$block findBTerm $port] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  place_pin -pin_name $port -layer $sample_pin_layer -location [list $x $die_top] -force_to_die_boundary
  set x [expr {$x + $sample_pin_pitch}]
}

# the base's clock tree stays where it stands (hold_clock_cells)
set held_clock [hold_clock_cells]

# first places: the 9th sample register beside the spares, the port
# buffers at their pins, the report registers at the output buffers, every
# other new cell amid its pins
foreach flop $new_flops {
  if {[string match $sample_registers [plain_name $flop]]} {
    lassign [[lindex $reused end] getLocation] sx sy
    $flop setLocation [expr {$sx + [dbu 2.0]}] $sy
    $flop setPlacementStatus PLACED
  }
}
dict for {port net} $port_nets {
  place_centred [driver_iterm_inst $net] [inside_pin [$block findBTerm $port] 2.0]
}
puts "eco: [anchor_output_registers [dict get $patch outputs] [dict values $patch_cells] 4.0] registers by their output buffers"
puts "eco: [place_by_registers [dict values $patch_cells] [dict values $patch_cells]] gates beside their registers"
place_amid_pins [dict values $patch_cells] 8
split_far_loads [dict values $patch_cells] $far_load_reach

# New registers hang on the nearest ungated leaf, the sample registers on
# the reserve's own leaf, and go into the nearest chain as a run after the
# flop they are nearest to.
set clock_reserve [$block findNet $reserve_clock_net]
set leaf_counts {}
set enable_counts {}
set runs {}
set links [chain_links $core_flops $scan_pairs]
foreach flop $new_flops {
  if {[string match $sample_registers [plain_name $flop]]} {
    [$flop findITerm CLK] connect $clock_reserve
  } else {
    [$flop findITerm CLK] connect [nearest_leaf $flop $core_flops]
  }
  [$flop findITerm SE] connect [nearest_enable $flop $core_flops]
  dict lappend runs [[nearest_link $flop $links] getName] $flop
}
dict for {name run} $runs {
  splice_run [$block findInst $name] $run
}
report_leaves

# place, route and time the edit; then repair on the routed wires
set_dont_touch [held_port_nets]
puts "eco: [follow_edits]"
puts "eco: [follow_edits -detailed]"
report_port_paths "edited, the router's extraction"

# the nets of ports under case analysis too
repair_constant_nets
puts "constant trees: [hold_constant_trees [list $scan_enable_port test_mode] 1] nets held"
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin 0 -hold_beyond $eco_hold_margin
puts "eco: [follow_edits -detailed]"
global_route -end_incremental
repair_routed
puts "eco: [mend_routes] markers left after the last mends"

filler_placement $filler_masters
global_connect
check_placement -verbose
report_port_paths "edited and repaired, the router's extraction"

puts "edit: [count_router_markers $design_dir/edit_drc.rpt] router violations"
release_cells $held_clock
write_db $design_dir/edit.odb
write_def $design_dir/edit.def
report_clock_tree_summary
report_row_utilization
puts "stage edit: [expr {[clock seconds] - $stage_start}] s"
