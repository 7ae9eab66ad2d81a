# acq_top detailed route, repairs on the extracted wires, antennas

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock.tcl
stage_paths $design
set stage_start [clock seconds]
set ::clock_tree_built 1
open_top_stage $design_dir/4_groute.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

global_route -congestion_report_file $design_dir/5_route_congestion.rpt
detailed_route -output_drc $design_dir/5_route_drc.rpt -verbose 1

repair_routed
puts "route: [mend_routes] markers left after the last mends"
puts "route: [check_antennas -report_file $design_dir/5_route_antennas.rpt] antenna violations"

extract_routed $design_dir/5_route.spef
report_clock_tree_summary
report_timing_corners "routed"
report_row_utilization
report_vt_mix
save_stage 5_route
puts "stage 5_route: [expr {[clock seconds] - $stage_start}] s"
