# acq_top final timing on the parasitics extracted as at sign-off, beside
# the router's own extraction of the same database

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock.tcl
stage_paths $design
set ::clock_tree_built 1
open_top_stage $design_dir/final/final.odb

read_scene_parasitics $design_dir/final/final.spef
report_timing_corners "final, extracted as at sign-off"
report_clock_tree_summary

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $design_dir/final/final.spef.flow
read_scene_parasitics $design_dir/final/final.spef.flow
report_timing_corners "final, the router's extraction"
