# acq_top hold repair on the filled database, timed on the parasitics that
# OpenROAD extracted from its DEF as the sign-off does, then the router's
# checks and the files for sign-off

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock.tcl
stage_paths $design

# mean arrival at the top's registers at the slow corner, midway between
# early and late, as the banks' side is counted
proc register_arrival_midway {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro]} {
      set sum [expr {$sum + [clock_pin_arrival $pin slow]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# worst setup and hold of the paths into the banks and out of them
proc report_bank_paths {label} {
  global bank_master
  set banks [get_cells -filter "ref_name == $bank_master" *]
  set inputs [get_pins -of_objects $banks -filter "direction == input"]
  foreach {name delay} {setup max hold min} {
    set into [find_timing_paths -to $inputs -path_delay $delay -group_path_count 1 -sort_by_slack]
    set from [find_timing_paths -from $banks -path_delay $delay -group_path_count 1 -sort_by_slack]
    puts [format "bank paths (%s): %s into the banks %.1f ps, out of them %.1f ps" $label $name \
      [get_property [lindex $into 0] slack] [get_property [lindex $from 0] slack]]
  }
}
set stage_start [clock seconds]
set ::clock_tree_built 1
open_top_stage $design_dir/6_fill.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# The incremental session opens before the parasitics are read, so that
# the repair times on them and not on the router's estimate. The fillers go
# first: while they stood, the report outputs' hold repair found no room
# for a single buffer by the east pins.
follow_edits
remove_fillers
read_scene_parasitics $design_dir/6_fill.spef
report_timing_corners "filled, extracted as at sign-off"
report_bank_paths "before the trim"

# Trim of the hub's chain at the slow corner. The placement's estimate
# balances the top's registers against the banks' latest flops, but the
# extracted tree over the spine comes out faster than estimated, and the
# banks' registers arrive on average bank_register_tail before their latest.
# Buffers go in ahead of the chain until the top's registers meet the
# banks' registers' mean.
set bank_mean [bank_register_mean slow [lindex $::env(EXTRA_LIBS_SLOW) 0]]
set register_mean [register_arrival_midway $core_clock]
set chain_head [[[ord::get_db_block] findInst clock_hub] findITerm A]
while {[string match "clock_pad*" [[[driver_iterm [$chain_head getNet]] getInst] getName]]} {
  set chain_head [[[driver_iterm [$chain_head getNet]] getInst] findITerm A]
}
set gap [expr {$bank_mean - $register_mean}]
puts [format "trim: banks' registers at %.1f ps, the top's at %.1f ps" $bank_mean $register_mean]
release_trunk
lassign [iterm_location $chain_head] x y
# One buffer at a time goes in ahead of the one before, each timed as
# placed, and the last comes out again if it carried the gap past zero to
# more than it was. A count from the delay of the hub's own driver, which
# drives the whole bank H where a trim buffer drives one pin, once took two
# buffers for 63.0 ps and left 32.1 ps. They are held only once the chain
# is complete.
set trim_buffers {}
while {$gap > 0} {
  set buffer [insert_buffer -buffer_cell $pad_master -load_pins [get_pins [iterm_pin_name $chain_head]] \
    -location [list [microns $x] [microns $y]] -buffer_name clock_trim -net_name clock_trim]
  set name [get_name $buffer]
  set trimmed [expr {$bank_mean - [register_arrival_midway $core_clock]}]
  puts [format "trim: %s, gap %.1f ps" $name $trimmed]
  if {abs($trimmed) >= abs($gap)} {
    remove_pad $name
    puts "trim: $name taken out again"
    break
  }
  set chain_head [[[ord::get_db_block] findInst $name] findITerm A]
  lappend trim_buffers $buffer
  set gap $trimmed
}
foreach buffer $trim_buffers {
  set_dont_touch $buffer
}
hold_trunk
puts "trim: [llength $trim_buffers] buffers ahead of the chain"
puts [format "trim: the top's registers at %.1f ps" [register_arrival_midway $core_clock]]
report_bank_paths "after the trim"

# setup at the slow corner that the routed repairs left, on the same
# parasitics (a run with the feeds ended its routed repair at -14.1 ps)
repair_timing -setup -setup_margin $eco_setup_margin

# hold at the fast corner in both modes, with a margin for the new nets,
# which are timed on estimates until they are routed
repair_timing -hold -hold_margin $eco_hold_margin
pad_report_outputs $output_hold_margin $design_dir/6_fill.spef

# The scan enable's leaves were grouped at the first placement, and the
# final one spreads some of them over 150 um of the spine. Case analysis
# holds scan_en and test_mode in both modes, which hides their slew from the
# timer but not from the sign-off (test_mode's repeaters to the banks read
# 361 ps at SS in gating-2's CI build), so it is lifted and the slew repaired
# on the same parasitics, to a share of the cells' limit.
set places [cell_places]
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports [list $scan_enable_port test_mode]]
}
set_mode func
set cell_slew_limit 320
set_max_transition [expr {$final_slew_share * $cell_slew_limit}] [current_design]
puts "constant trees: [hold_constant_trees [list $scan_enable_port test_mode] 0] nets let go"
repair_design
puts "constant trees: [hold_constant_trees [list $scan_enable_port test_mode] 1] nets held"

# That repair also mends setup in a mode that the lifted case makes miss,
# and in doing so it carried an inverter on a functional path 91 um down
# the spine, which then missed setup by 31.5 ps. Cells that it moved
# farther than the limit go back where they stood, and every cell is then
# legalized within the limit, the fillers out of the way.
puts "eco: [restore_places $places $eco_max_displacement] cells moved back"
detailed_placement -max_displacement $eco_max_displacement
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
report_vt_mix
report_design_area
puts "stage final: [expr {[clock seconds] - $stage_start}] s"
