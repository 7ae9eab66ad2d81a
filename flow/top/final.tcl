# acq_top filled database ahead of the last hold repair

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock.tcl
stage_paths $design
set stage_start [clock seconds]
set ::clock_tree_built 1
open_top_stage $design_dir/5_route.odb

filler_placement $filler_masters
global_connect
check_placement -verbose

# The database and the DEF go out before extraction, which drops the
# router's patches
write_db $design_dir/6_fill.odb
write_def $design_dir/6_fill.def

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $design_dir/6_fill.spef.flow
read_scene_parasitics $design_dir/6_fill.spef.flow
report_clock_tree_summary
report_timing_corners "filled, the router's extraction"
report_row_utilization
report_vt_mix
puts "stage 6_fill: [expr {[clock seconds] - $stage_start}] s"
