# acq_top clock trunk and tree, then timing repair at both corners.
# core_clk climbs the central channel from its south pin to the middle of
# the spine. There it splits: an H of buffers along the spine takes it to
# the banks' clock pins, and a hub takes it to the tree builder's tree over
# the spine's own registers. The banks have a tree of their own inside, so
# the hub is held back by a chain of buffers until the registers meet the
# banks' flops, and the chain stays common to every register path.

source [file dirname [info script]]/../common/load.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock.tcl
stage_paths $design
set stage_start [clock seconds]
open_top_stage $design_dir/2_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_estimate_layer
set block [ord::get_db_block]

# banks, their clock pins by column, and the spine between the rows
set bank_pins {}
set spine_low 0
set spine_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  regexp -- $bank_pattern [string map {\\ {}} [$inst getName]] -> index
  dict lappend bank_pins [expr {$index % $bank_columns}] [$inst findITerm $core_clock]
  if {$index < $bank_columns} {
    set spine_low [expr {max($spine_low, [[$inst getBBox] yMax])}]
  } else {
    set spine_high [expr {min($spine_high, [[$inst getBBox] yMin])}]
  }
}
set spine_mid [expr {($spine_low + $spine_high) / 2}]

set tap_x {}
set columns {}
for {set column 0} {$column < $bank_columns} {incr column} {
  set sum 0
  foreach iterm [dict get $bank_pins $column] {
    incr sum [lindex [iterm_location $iterm] 0]
  }
  lappend tap_x [expr {$sum / [llength [dict get $bank_pins $column]]}]
  lappend columns $column
}

# The port keeps only the root, and its other sinks are shared out below
set port [$block findBTerm $core_clock]
set port_net [$port getNet]
set sinks [$port_net getITerms]
lassign [bterm_location $port] port_x port_y
set root [trunk_buffer clock_root $trunk_root_master $port_x [expr {$port_y + [dbu $trunk_port_gap]}]]
[$root findITerm A] connect $port_net

# climb of the central channel, and the split at the middle of the spine
set middle [expr {([lindex $tap_x 0] + [lindex $tap_x end]) / 2}]
set split [trunk_buffer clock_spine $trunk_master $middle $spine_mid]
connect_trunk $root $split clock_trunk

# bank H: halves of the column list until one column is left, whose tap
# drives the column's two bank pins across the spine
set split_net [odb::dbNet_create $block clock_spine_out]
[$split findITerm Y] connect $split_net
proc build_h {net columns} {
  global tap_x spine_mid trunk_master column_tap_master bank_pins block
  set half [expr {[llength $columns] / 2}]
  foreach part [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] {
    set x 0
    foreach column $part {
      set x [expr {$x + [lindex $tap_x $column]}]
    }
    set x [expr {$x / [llength $part]}]
    if {[llength $part] == 1} {
      set name clock_tap_[lindex $part 0]
      set cell [trunk_buffer $name $column_tap_master $x $spine_mid]
    } else {
      set name clock_h_[join $part {}]
      set cell [trunk_buffer $name $trunk_master $x $spine_mid]
    }
    [$cell findITerm A] connect $net
    set out [odb::dbNet_create $block ${name}_out]
    [$cell findITerm Y] connect $out
    if {[llength $part] == 1} {
      foreach iterm [dict get $bank_pins [lindex $part 0]] {
        $iterm disconnect
        $iterm connect $out
      }
    } else {
      build_h $out $part
    }
  }
}
build_h $split_net $columns

# register hub beside the split, which the tree builder grows from
set hub [trunk_buffer clock_hub $hub_master $middle [expr {$spine_mid - [dbu $hub_offset]}]]
[$hub findITerm A] connect $split_net
set register_net [odb::dbNet_create $block clock_registers]
[$hub findITerm Y] connect $register_net

# The reserve keeps a leaf of its own for the spare flops, which a later
# change can join without touching the rest of the tree. It is fed from
# the hub by a chain of buffers, west along the spine and north up the
# west column: hung from the tree by one long wire, as the leaf once was,
# it came 337 ps after the hub at FF and the sample pins missed hold by
# 40 ps in the later revision.
set reserve_box [[lindex [$block getBlockages] 0] getBBox]
set reserve_leaf [trunk_buffer clock_reserve_leaf $reserve_leaf_master \
  [expr {([$reserve_box xMin] + [$reserve_box xMax]) / 2}] [expr {([$reserve_box yMin] + [$reserve_box yMax]) / 2}]]
set reserve_net [odb::dbNet_create $block clock_reserve]
[$reserve_leaf findITerm Y] connect $reserve_net
set reserve_feed [feed_chain $register_net $reserve_leaf $feed_master $feed_pitch clock_reserve_feed \
  [list [list [lindex [iterm_location [$reserve_leaf findITerm A]] 0] $spine_mid]]]

# The report registers' root stands amid them by the east pins, fed from
# the hub by a chain of buffers along the spine. Hung from the tree
# builder's own long wires east, the report registers' clock had scaled
# less between the corners than the gated registers' trees of cells: it
# came about 50 ps before the mean register at SS and 48 ps after it at
# FF, and in the later revision hold from rpt_ready then took padding that
# setup could not pay. The chain's cells scale nearer as the trees' do.
set report_flops [matching_registers $report_registers]
set report_root [trunk_buffer clock_report_root $report_root_master {*}[centroid $report_flops]]
set report_net [odb::dbNet_create $block clock_report]
[$report_root findITerm Y] connect $report_net
set report_feed [feed_chain $register_net $report_root $feed_master $report_feed_pitch clock_report_feed]
set feed_names [lmap cell [concat $reserve_feed $report_feed] {$cell getName}]
puts "feeds: [expr {[llength $reserve_feed] - 1}] buffers to the reserve's leaf, [expr {[llength $report_feed] - 1}] to the report root"

set registers 0
set spares 0
set reports 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {$inst eq $root || [[$inst getMaster] isBlock]} {
    continue
  }
  $iterm disconnect
  if {[string match "spare_flop_*" [$inst getName]]} {
    $iterm connect $reserve_net
    incr spares
  } elseif {[lsearch -exact $report_flops $inst] >= 0} {
    $iterm connect $report_net
    incr reports
  } else {
    $iterm connect $register_net
    incr registers
  }
}
puts "trunk: $registers registers on the hub, $spares spare flops on the reserve leaf, $reports report registers on their root"

detailed_placement

# wide and spaced wires on the trunk, which the later steps keep as they are
create_ndr -name clock_trunk -width *2 -spacing *2
hold_trunk
set_dont_touch [get_cells $feed_names]

# Trees behind every clock gate first, then below the hub, on the reserve
# leaf and on hclk. A gate's net gets a tree only where it is listed, and a
# tree built with the gates' nets in one list is not balanced against them:
# the first trial clocked some gated registers 200 ps after the rest. Built
# first, each gate's tree is time behind a sink of the second build, which
# clocks the gate that much earlier.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "trees: [llength $gated_nets] gated nets"
puts "report: [llength [build_report_leaves $report_root $report_leaf_master $report_leaf_sinks]] leaves on the root"
build_clock_trees $gated_nets $hub_master $tree_masters {}
build_clock_trees [list clock_registers clock_reserve $fabric_clock] $hub_master $tree_masters \
  [list [[lindex $reserve_feed 0] getName] [[lindex $report_feed 0] getName]]
set report_tree {}
foreach {net depth} [tree_nets $report_net] {
  set driver [driver_iterm $net]
  if {[$driver getInst] ne $report_root} {
    lappend report_tree [[$driver getInst] getName]
  }
}
set_dont_touch [get_cells $report_tree]
puts "report: [llength $report_tree] buffers below the root, held as built"
propagate_clocks
estimate_parasitics -placement

# Hold the hub back until the registers meet the banks' flops at the slow
# corner. The placement's estimate came within about 10 ps of the extracted
# wires here, where the global routes' read the trunk 40 ps fast.
release_trunk
balance_hub $hub [concat {*}[dict values $bank_pins]] [lindex $::env(EXTRA_LIBS_SLOW) 0] $pad_master
detailed_placement
hold_trunk
report_trunk
puts "reserve feed: [balance_feed [lindex $reserve_feed 0] $reserve_leaf $pad_master $feed_skew] pads or moves"
puts "report feed: [balance_feed [lindex $report_feed 0] $report_root $pad_master $feed_skew] pads or moves"
detailed_placement

set ::clock_tree_built 1
reread_constraints
estimate_parasitics -placement
puts "port registers: [pull_port_registers $core_clock $port_register_skew] moves"
report_clock_tree_summary
report_timing_corners "tree, before repair"

# The scan enable's tree spans the spine with branches as long as any
# other net's, which get repeaters too. Held at a constant, it is left out
# of the usual repair.
unset_dont_touch [get_nets scan_enable_tree_*]
repair_constant_nets
puts "constant trees: [hold_constant_trees [list $scan_enable_port test_mode] 1] nets held"

# repairs: setup at the slow corner, hold at the fast one
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# A bank's scan enable pin carries its own tree, and the repairs' buffers
# ahead of it were the smallest, which left it at the slew limit. Each
# such driver is made as strong as the scan enable tree's buffers.
set strong [[ord::get_db] findMaster $scan_enable_buffer]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set driver [driver_iterm [[$inst findITerm $scan_enable_port] getNet]]
  if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} {
    continue
  }
  if {[[[$driver getInst] getMaster] getWidth] < [$strong getWidth]} {
    [$driver getInst] swapMaster $strong
  }
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_tree_summary
report_timing_corners "tree, repaired"
report_row_utilization
report_vt_mix
save_stage 3_cts
puts "stage 3_cts: [expr {[clock seconds] - $stage_start}] s"
