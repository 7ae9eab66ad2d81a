# acq_bank fill and final database

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
stage_paths $design
set ::clock_tree_built 1
load_stage_corners $design_dir/5_route.odb {slow fast} $timed_modes
propagate_clocks

filler_placement $filler_masters
global_connect
check_placement -verbose

set final_dir $design_dir/final
file mkdir $final_dir
write_db $final_dir/final.odb
write_def $final_dir/final.def
write_verilog $final_dir/final.v

extract_routed $final_dir/final.spef
report_row_utilization
report_vt_mix
report_worst_slack -min -digits 1
report_timing_summary final
report_scene_slacks "final"
