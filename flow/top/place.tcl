# acq_top placement: spare cells, scan stitching, pins, timing-driven placement and repair

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock.tcl
stage_paths $design
load_stage $design_dir/1_power.odb slow
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# first placement, for the scan order only
global_placement -skip_io -density $place_density

# Spare flops and gates in the north-west reserve, inputs tied low, fixed
# on every third row there. The flops are clocked and scanned like the
# rest, so the clock tree keeps a leaf there for the sample pins' later move.
set reserve_box [[lindex [$block getBlockages] 0] getBBox]
set reserve_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$reserve_box yMin] && [$box yMax] <= [$reserve_box yMax] && [$box xMin] < [$reserve_box xMax]} {
    lappend reserve_rows [list [$box yMin] $row]
  }
}
set reserve_rows [lsort -integer -index 0 $reserve_rows]
set spare_masters {}
for {set index 0} {$index < $spare_flops} {incr index} {
  lappend spare_masters SDFHx1_ASAP7_75t_L spare_flop_$index
}
foreach {master count} $spare_gates {
  for {set index 0} {$index < $count} {incr index} {
    lappend spare_masters $master spare_[string tolower [lindex [split $master _] 0]]_$index
  }
}
if {[llength $spare_masters] / 2 > [llength $reserve_rows] / 3} {
  error "reserve: [expr {[llength $spare_masters] / 2}] spare cells for [llength $reserve_rows] rows"
}

set tie_net [odb::dbNet_create $block spare_tie_low]
set clock_net [[$block findBTerm $core_clock] getNet]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set spare_gate_names {}
set row_index 1
foreach {master name} $spare_masters {
  set row [lindex $reserve_rows $row_index 1]
  set site_width [[$row getSite] getWidth]
  set spare [odb::dbInst_create $block [$db findMaster $master] $name]
  $spare setOrient [$row getOrient]
  $spare setLocation [expr {[[$row getBBox] xMin] + 20 * $site_width}] [[$row getBBox] yMin]
  $spare setPlacementStatus FIRM
  foreach iterm [$spare getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    switch -- [[$iterm getMTerm] getName] {
      CLK {$iterm connect $clock_net}
      SE {$iterm connect $scan_enable_net}
      default {$iterm connect $tie_net}
    }
  }
  if {![is_register $spare]} {
    lappend spare_gate_names $name
  }
  incr row_index 3
}
set tie_row [lindex $reserve_rows 0 1]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] spare_tie]
$tie setOrient [$tie_row getOrient]
$tie setLocation [expr {[[$tie_row getBBox] xMin] + 20 * [[$tie_row getSite] getWidth]}] [[$tie_row getBBox] yMin]
$tie setPlacementStatus FIRM
[$tie findITerm L] connect $tie_net
set_dont_touch [get_cells [concat $spare_gate_names spare_tie]]
global_connect

# Chains 0 to 7 leave bank b after its two chains, which the RTL strings
# from scan_in[b] to scan_out[b], and take a share of the nearest core_clk
# flops on the way out. The share evens them out against chain 8, which
# takes the remaining core_clk flops. Chain 9 takes the hclk flops.
set groups [scan_flops_by_clock]
foreach clock [dict keys $groups] {
  if {$clock ni [list $core_clock $fabric_clock]} {
    error "scan: flops on an unexpected clock '$clock'"
  }
}
set scan_pairs [synchronizer_pairs [concat {*}[dict values $groups]] $scan_clock_of]
puts "scan: [dict size $scan_pairs] synchronizers kept whole"

set bank_lengths 0
set stream [open $::env(BANK_SCAN)]
while {[gets $stream line] >= 0} {
  incr bank_lengths [lindex $line 1]
}
close $stream
set core_units [chain_units [clock_group_order [dict get $groups $core_clock]] $scan_pairs]
set core_count [llength [dict get $groups $core_clock]]
set share [expr {max(0, int(ceil(($core_count - $bank_lengths) / 9.0)))}]
puts "scan: $core_count core_clk flops, $bank_lengths in each bank, $share a bank chain"

# each bank chain takes the units nearest its bank's scan_out[1]
set taken {}
set runs {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set bank_output [driver_iterm [$port getNet]]
  set exit_location [list [expr {([[$bank_output getBBox] xMin] + [[$bank_output getBBox] xMax]) / 2}] \
    [expr {([[$bank_output getBBox] yMin] + [[$bank_output getBBox] yMax]) / 2}]]
  set ranked {}
  set index 0
  foreach unit $core_units {
    if {![dict exists $taken $index]} {
      lappend ranked [list [distance [inst_center [lindex $unit 0]] $exit_location] $index]
    }
    incr index
  }
  set picked {}
  set count 0
  foreach entry [lsort -integer -index 0 $ranked] {
    if {$count >= $share} {
      break
    }
    set unit [lindex $core_units [lindex $entry 1]]
    dict set taken [lindex $entry 1] 1
    lappend picked {*}$unit
    incr count [llength $unit]
  }
  set run [orient_run [concat {*}[chain_units [clock_group_order $picked] $scan_pairs]] $exit_location]
  set bank_net [$bank_output getNet]
  connect_chain $bank_net $run "scan_out\[$chain\]"
  report_chain $chain "bank $chain" $run "scan_out\[$chain\]"

  # The bank's chain output keeps the net that carried the port's name. A
  # netlist written from the DEF would join a net of that name to the port.
  $bank_net rename "bank_scan_out_$chain"
}

set rest {}
set index 0
foreach unit $core_units {
  if {![dict exists $taken $index]} {
    lappend rest {*}$unit
  }
  incr index
}
foreach {chain flops} [list 8 $rest 9 [dict get $groups $fabric_clock]] {
  set entry [$block findBTerm "scan_in\[$chain\]"]
  set run [orient_run [concat {*}[chain_units [clock_group_order $flops] $scan_pairs]] [bterm_location $entry]]
  connect_chain [$entry getNet] $run "scan_out\[$chain\]"
  report_chain $chain "scan_in\[$chain\]" $run "scan_out\[$chain\]"
}

# The constraints hold scan_en at 0, so the repairs would leave it as one
# net with every scan flop on it
build_buffer_tree $scan_enable_net $scan_enable_buffer $scan_enable_fanout scan_enable_tree
global_connect

# pins follow the first placement, then the real one
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}
set report_flops [hold_report_registers $report_registers $report_columns $report_inset $report_column_pitch]
puts "report: [llength $report_flops] registers held by their pins"
global_placement -timing_driven -routability_driven -density $place_density
foreach inst $report_flops {
  $inst setPlacementStatus PLACED
}

# A buffer at every port that switches, as the sign-off asks. The port nets
# are held, since a later repair took core_rst_n's buffer out and left the
# port on a gate. The test controls stay free for their trees.
buffer_ports -inputs -outputs
set_dont_touch [held_port_nets]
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
