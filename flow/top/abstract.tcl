# acq_top views for the chip: LEF, and Liberty of one corner (CORNER) a session

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
stage_paths $design
set corner $::env(CORNER)
set views_dir $design_dir/views
file mkdir $views_dir

# Both clocks are propagated through the top's trees, and the banks time
# through their own views
set sdc_file [view_constraints $sdc_file $views_dir/${design}_$corner.sdc]
load_stage $design_dir/final/final.odb $corner
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_routed_parasitics $design_dir/final/final.odb

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
