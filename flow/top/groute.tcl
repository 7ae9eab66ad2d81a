# acq_top global route, with repairs on the routed estimates

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock.tcl
stage_paths $design
set stage_start [clock seconds]
set ::clock_tree_built 1
open_top_stage $design_dir/3_cts.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set_wire_rc -clock -layer $clock_estimate_layer

global_route -congestion_report_file $design_dir/4_groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_tree_summary
report_timing_corners "global route"

# repairs on the routed estimates, rerouted where they touched
global_route -start_incremental

# The trees of the ports under case analysis are let go for the slew
# repair, which buffers the scan enable's port net here, and held again
# for the timing repairs (clock.tcl, constant_tree_nets). Held through
# this repair too, that net stayed unbuffered and its first buffers read
# 1.8 ns of slew at the sign-off.
puts "constant trees: [hold_constant_trees [list $scan_enable_port test_mode] 0] nets let go"
repair_design
puts "constant trees: [hold_constant_trees [list $scan_enable_port test_mode] 1] nets held"
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $design_dir/4_groute_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_clock_tree_summary
report_timing_corners "global route, repaired"
report_row_utilization
report_vt_mix
save_stage 4_groute
puts "stage 4_groute: [expr {[clock seconds] - $stage_start}] s"
