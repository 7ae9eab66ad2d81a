# acq_bank detailed route and antenna check

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
stage_paths $design
set ::clock_tree_built 1
load_stage_corners $design_dir/4_groute.odb {slow fast} $timed_modes
propagate_clocks
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $design_dir/5_route_drc.rpt -verbose 1

# The kit has no antenna rules, so this is expected to find nothing
set antennas [check_antennas -report_file $design_dir/5_route_antenna.rpt]
if {$antennas > 0} {
  repair_antennas
  detailed_route -output_drc $design_dir/5_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $design_dir/5_route_antenna.rpt]
}
puts "antenna: $antennas nets over the ratio"

extract_routed $design_dir/5_route.spef
report_scene_slacks "detailed route"

# Hold that the routed wires took away is mended by a small change on the
# extracted wires, and only the touched nets are routed again
if {[worst_slack -min] < $routed_hold_floor} {
  report_checks -path_delay min -format full_clock_expanded -digits 1
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin {*}[tool_options PNR_HOLD_OPTIONS]
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $design_dir/5_route_drc.rpt -verbose 1
  extract_routed $design_dir/5_route.spef
  report_scene_slacks "hold repair on the routed wires"
}

report_worst_slack -min -digits 1
report_timing_summary "detailed route"
save_stage 5_route
