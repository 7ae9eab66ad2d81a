# acq_bank placement: scan stitching, pins, timing-driven placement and repair

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
stage_paths $design
load_stage $design_dir/1_power.odb slow
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, for the scan order only
global_placement -skip_io -density $place_density

# Two chains of core_clk flops from scan_in[k] to scan_out[k], each a run
# of the placement taken clock gate by clock gate
set groups [scan_flops_by_clock]
if {[dict size $groups] != 1 || ![dict exists $groups $clock_port]} {
  error "scan: expected only $clock_port flops, found clocks {[dict keys $groups]}"
}
set scan_pairs [synchronizer_pairs [dict get $groups $clock_port] $scan_clock_of]
set units [chain_units [clock_group_order [dict get $groups $clock_port]] $scan_pairs]
set runs [split_units $units $scan_chains]
set block [ord::get_db_block]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set entry [$block findBTerm "scan_in\[$chain\]"]
  set run [orient_run [lindex $runs $chain] [bterm_location $entry]]
  connect_chain [$entry getNet] $run "scan_out\[$chain\]"
  report_chain $chain "scan_in\[$chain\]" $run "scan_out\[$chain\]"
  dict set lengths $chain [llength $run]
}
write_chain_lengths $design_dir/scan_chains.tsv $lengths

# The constraints hold scan_en at 0, and the clock gates' test enable with
# it, so the repairs would leave each as one net on all its loads
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
build_buffer_tree $scan_enable $scan_enable_buffer $scan_enable_fanout scan_enable_tree
set test_enables [test_enable_nets $test_enable_pin]
foreach net $test_enables index [lsearch -all $test_enables *] {
  build_buffer_tree $net $scan_enable_buffer $test_enable_fanout test_enable_tree_$index
}
global_connect

# Every switching port meets a buffer. The ports under case analysis
# (scan_en, test_mode) are left out, and scan_en has its tree.
buffer_ports -inputs -outputs

# pins follow the first placement, then the real one
place_pins -hor_layers M4 -ver_layers $pin_layer
global_placement -timing_driven -routability_driven -density $place_density

# The groups of the first placement end up spread over the core, so the
# trees are cut again from the real one
remove_buffer_tree $scan_enable scan_enable_tree
build_buffer_tree $scan_enable $scan_enable_buffer $scan_enable_fanout scan_enable_tree
foreach net $test_enables index [lsearch -all $test_enables *] {
  remove_buffer_tree $net test_enable_tree_$index
  build_buffer_tree $net $scan_enable_buffer $test_enable_fanout test_enable_tree_$index
}
global_connect

# slew, load and fanout repair, then setup repair against the ideal clock
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_row_utilization
report_vt_mix
report_timing_summary placed
save_stage 2_place
write_def $design_dir/2_place.def

# Routability of the placement: a global route that is reported, not saved
global_route -allow_congestion -verbose -congestion_report_file $design_dir/2_place_congestion.rpt
