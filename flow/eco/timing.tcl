# acq_top-eco timing on the parasitics extracted as at sign-off

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../top/clock.tcl
source [file dirname [info script]]/procs.tcl
stage_paths acq_top
set timed_modes [list shift [file dirname $sdc_file]/acq_top_shift.sdc]
set ::clock_tree_built 1
open_top_stage $design_dir/final/final.odb

# every scene extracted, then the port budgets' reference taken on it
read_scene_parasitics $design_dir/final/final.spef
reread_constraints
read_scene_parasitics $design_dir/final/final.spef
report_timing_corners "ECO, extracted as at sign-off"
report_port_paths "ECO, extracted as at sign-off"
report_clock_tree_summary
report_trunk
