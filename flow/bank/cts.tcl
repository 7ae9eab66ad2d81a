# acq_bank clock tree from core_clk, memories ahead of their interface registers, repairs

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
stage_paths $design
load_stage_corners $design_dir/2_place.odb {slow fast} $timed_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set root [[$block findBTerm $clock_port] getNet]

# The tree builder would give the memories a branch of their own, balanced
# with the registers. Their clock gates are taken off and hung ahead of the
# registers, each gate beside its macro as the last cell before the pin.
set memory_nets [detach_macro_clocks $memory_masters $memory_clock_pin]

set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none \
  {*}[tool_options PNR_TREE_OPTIONS]
report_cts

# Trunk at twice the spacing. The router keeps clock wires on M4 to M6 at
# their least width, because the vias under a wider wire would have to be
# as wide too, so the rule widens nothing.
create_ndr -name clock_trunk -spacing {M4:M6 *2}
set trunk [trunk_nets $root $trunk_levels]
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock: [llength $trunk] trunk nets on clock_trunk"

# memories
estimate_parasitics -placement
set memory_buffers {}
foreach {name net} $memory_nets {
  set buffer [hang_macro_clock [$block findInst $name] $memory_clock_pin $root $memory_clock_lead \
    $memory_clock_buffers $memory_gate_masters $memory_clock_radius $memory_clock_tolerance $memory_clock_corner]
  lappend memory_buffers [$buffer getName]
}

# More passes, since the pins hung later load the same tree nets as the
# first ones and move the registers' arrival
for {set pass 1} {$pass < $memory_clock_passes} {incr pass} {
  foreach {name net} $memory_nets {
    hang_macro_clock [$block findInst $name] $memory_clock_pin $root $memory_clock_lead \
      $memory_clock_buffers $memory_gate_masters $memory_clock_radius $memory_clock_tolerance $memory_clock_corner
  }
}
set_dont_touch [get_cells $memory_buffers]
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
reread_constraints
estimate_parasitics -placement
report_clock_latency -digits 1
report_timing_summary "after the tree, before repair"

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[tool_options PNR_HOLD_OPTIONS]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_row_utilization
report_vt_mix
report_clock_latency -digits 1
report_worst_slack -min -digits 1
report_timing_summary "after the tree"
report_scene_slacks "after the tree"
save_stage 3_cts
