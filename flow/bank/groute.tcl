# acq_bank global route, with timing repair on the routed estimate

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
stage_paths $design
set ::clock_tree_built 1
load_stage_corners $design_dir/3_cts.odb {slow fast} $timed_modes
propagate_clocks
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer

global_route -congestion_report_file $design_dir/4_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary "global route, before repair"
report_worst_slack -min -digits 1

# The tree's own wires are first priced from routes here, which moves hold
# by a few ps, so hold is repaired on the new routes for up to three rounds
repair_design
repair_timing -setup -setup_margin $setup_margin
for {set round 0} {$round < 3} {incr round} {
  repair_timing -hold -hold_margin $hold_margin {*}[tool_options PNR_HOLD_OPTIONS]
  detailed_placement
  global_route -congestion_report_file $design_dir/4_groute_congestion.rpt -verbose
  estimate_parasitics -global_routing
  set hold [worst_slack -min]
  puts [format "hold: %.1f ps after round %d" $hold $round]
  if {$hold >= $hold_margin - 1.0} {
    break
  }
}
check_placement -verbose

report_row_utilization
report_vt_mix
report_worst_slack -min -digits 1
report_timing_summary "global route"
report_scene_slacks "global route"
check_antennas
save_stage 4_groute
