# acq_bank final timing on the parasitics extracted as at sign-off, beside
# the router's own extraction of the same database

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
stage_paths $design
set ::clock_tree_built 1
load_stage_corners $design_dir/final/final.odb {slow fast} $timed_modes
propagate_clocks

foreach spef [list $design_dir/final/final.rcx.spef $design_dir/final/final.spef] {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
  report_scene_slacks [file tail $spef]
}
