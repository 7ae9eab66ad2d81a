# Steps of the top's layout stages in laypnr's own commands, in place of the
# plain ones of flow/top/clock.tcl

# No limit asks for cures against switching neighbours, and on global
# routes they buffered nearly every net into the banks
proc tune_repairs {} {
  set_signoff_parts -noise_cures 0
}

# The reserve's leaf counts as a sink, and the trees keep within a skew
# limit rather than spending skew on timing
proc build_clock_trees {nets root_master buffers leaf_gates {options {}}} {
  global tree_max_skew
  if {[llength $leaf_gates]} {
    set_cts_config -leaf_gates $leaf_gates
  }
  clock_tree_synthesis -clk_nets $nets -root_buf $root_master -buf_list $buffers -max_skew $tree_max_skew {*}$options
}

# repairs on extracted wires, each round routed again
proc repair_routed {} {
  global routed_repair_rounds setup_margin hold_margin
  repair_routed_timing -rounds $routed_repair_rounds -setup_margin $setup_margin -hold_margin $hold_margin
}

proc mend_routes {} {
  return [finish_route]
}

# a fresh check of the routed design, filler included
rename count_router_markers count_reported_markers
proc count_router_markers {report} {
  detailed_route -check_only -output_drc $report
  return [count_reported_markers $report]
}

proc count_wiring_faults {} {
  return [check_wiring]
}

# Nets behind a port under case analysis, such as the scan enable's tree,
# are skipped by a plain repair
proc repair_constant_nets {} {
  repair_design -case_ports
}
