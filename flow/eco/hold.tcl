# acq_top-eco repair on the parasitics that OpenROAD extracted from the
# edited DEF as the sign-off does, then the router's checks and the files
# for sign-off

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../top/clock.tcl
source [file dirname [info script]]/procs.tcl
stage_paths acq_top
set timed_modes [list shift [file dirname $sdc_file]/acq_top_shift.sdc]
set stage_start [clock seconds]
set ::clock_tree_built 1
open_top_stage $design_dir/edit.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# The session opens before the parasitics are read, so that the repairs
# time on them and not on the router's estimate. The fillers go first,
# since the hold repair finds no room by the east pins while they stand.
follow_edits
remove_fillers

# Every scene takes the extraction, the shift mode's included, and the
# constraints are read again on it. The port budgets then count from the
# register that the sign-off picks near the extracted mean, not from one
# picked on the unextracted tree, and the parasitics follow once more
# because the constraints' port loads came after them.
read_scene_parasitics $design_dir/edit.spef
reread_constraints
read_scene_parasitics $design_dir/edit.spef
report_timing_corners "edited, extracted as at sign-off"
report_port_paths "edited, extracted as at sign-off"

# rpt_ready reaches rpt_valid's register through one gate, and its window
# between setup at SS and hold at FF is a few ps, which hold padding then
# narrows further, since a pad's delay grows more from FF to SS than the
# window gains. The gates and registers on its paths take the SL cells,
# whose delay and hold time are shorter, as the setup repair chose in one
# layout (window 13.5 ps) and not in the next (5.2 ps, hold missed by
# 2.9 ps at the sign-off). The repeaters keep their cells.
set swapped 0
foreach path [find_timing_paths -from [get_ports rpt_ready] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [[$inst getMaster] getName]
    if {[string match "*_ASAP7_75t_L" $name] && ![is_repeater [$inst getMaster]]} {
      $inst swapMaster [[ord::get_db] findMaster [string range $name 0 end-1]SL]
      incr swapped
    }
  }
}
puts "rpt_ready: $swapped cells on its paths take the SL cells"
report_port_paths "rpt_ready's cells swapped"

# slew and load limits on the extracted wires first
puts "constant trees: [hold_constant_trees [list $scan_enable_port test_mode] 0] nets let go"
repair_constant_nets
puts "constant trees: [hold_constant_trees [list $scan_enable_port test_mode] 1] nets held"
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin 0 -hold_beyond $eco_hold_margin
repair_timing -hold -hold_margin 0 -hold_beyond $eco_hold_floor

# The report outputs padded against the flat timing's reference, as the
# base's are (pad_report_outputs)
report_port_paths "edited, before the outputs' padding"
pad_report_outputs $output_hold_margin $design_dir/edit.spef -hold_beyond $eco_hold_floor
report_port_paths "report outputs padded"

# Case analysis holds scan_en in both modes, so the timer measures no slew
# on the scan enable's nets, while the sign-off does. The report registers
# joined the nearest flop's enable net, which then spread over 235 um and
# reached 642 ps at SS. The case is lifted and the slew repaired on the
# same parasitics, to a share of the cells' limit.
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports $scan_enable_port]
}
set_mode func
set cell_slew_limit 320
set_max_transition [expr {$final_slew_share * $cell_slew_limit}] [current_design]
set places [cell_places]
puts "constant trees: [hold_constant_trees [list $scan_enable_port test_mode] 0] nets let go"
repair_design
puts "constant trees: [hold_constant_trees [list $scan_enable_port test_mode] 1] nets held"

# That repair also mends setup in a mode that the lifted case makes miss,
# and on the base it carried a cell 91 um down the spine; cells that it
# moves farther than the limit go back, and all are legalized within it.
puts "eco: [restore_places $places $eco_max_displacement] cells moved back"
# the base's clock tree stays where it stands (hold_clock_cells)
set held [hold_clock_cells]
detailed_placement -max_displacement $eco_max_displacement
release_cells $held
puts "eco: [follow_edits -detailed]"
global_route -end_incremental
puts "eco: [mend_routes] markers left after the last mends"
filler_placement $filler_masters
global_connect
check_placement -verbose

puts "final: [count_router_markers $design_dir/final_drc.rpt] router violations"
puts "final: [count_wiring_faults] wiring faults"
puts "final: [check_antennas -report_file $design_dir/final_antennas.rpt] antenna violations"

file mkdir $design_dir/final
write_db $design_dir/final/final.odb
write_def $design_dir/final/final.def
write_verilog $design_dir/final/final.v
report_clock_tree_summary
report_row_utilization
report_design_area
puts "stage hold: [expr {[clock seconds] - $stage_start}] s"
