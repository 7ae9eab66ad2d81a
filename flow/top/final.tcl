# acq_top final database: fill, the router's own checks, the files for sign-off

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
puts "final: [count_router_markers $design_dir/final_drc.rpt] router violations"
puts "final: [count_wiring_faults] wiring faults"
puts "final: [check_antennas -report_file $design_dir/final_antennas.rpt] antenna violations"

# The database and the DEF go out before extraction, which drops the
# router's patches
file mkdir $design_dir/final
write_db $design_dir/final/final.odb
write_def $design_dir/final/final.def
write_verilog $design_dir/final/final.v

extract_routed $design_dir/final/final.spef
report_clock_tree_summary
report_timing_corners "final"
report_row_utilization
report_vt_mix
report_design_area
puts "stage final: [expr {[clock seconds] - $stage_start}] s"
