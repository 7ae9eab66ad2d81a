# acq_bank views for the top: LEF, and Liberty of one corner (CORNER) a session

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
stage_paths $design
set corner $::env(CORNER)
set source_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final/final"}]
set views_dir $design_dir/views
file mkdir $views_dir

set sdc_file [view_constraints $sdc_file $views_dir/${design}_$corner.sdc]
load_stage $design_dir/$source_stage.odb $corner

# Behind a tree the port budgets count from its mean arrival, and the
# model carries the tree's delay in every arc
set block [ord::get_db_block]
if {[has_clock_tree [[$block findBTerm $clock_port] getNet]]} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}
if {[is_routed]} {
  read_routed_parasitics $design_dir/$source_stage.odb
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
