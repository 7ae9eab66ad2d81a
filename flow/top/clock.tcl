# Stage set-up after placement, clock trunk cells and clock reports

# Both corners in one session, slow for setup and fast for hold, and the
# shift mode beside the functional one
proc open_top_stage {database} {
  global timed_modes
  load_stage_corners $database {slow fast} $timed_modes
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    propagate_clocks
  }
  tune_repairs
}

# Steps whose form depends on the router. These defaults use plain
# commands, and the tool layer may replace them (PNR_HOOKS).
proc tune_repairs {} {
}

proc build_clock_trees {nets root_master buffers leaf_gates} {
  clock_tree_synthesis -clk_nets $nets -root_buf $root_master -buf_list $buffers
}

proc repair_routed {} {
}

proc repair_constant_nets {} {
  repair_design
}

proc mend_routes {} {
  return 0
}

# markers in the router's last report
proc count_router_markers {report} {
  if {![file exists $report]} {
    return "unchecked"
  }
  set stream [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $markers
}

proc count_wiring_faults {} {
  return "unchecked"
}

if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# One extraction for every scene, each mode's corners included, since a
# file read for one corner leaves the other modes' scenes unannotated
proc read_scene_parasitics {spef} {
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}

# A trunk cell centred on a point, legalized later
proc trunk_buffer {name master_name x y} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set master [$cell getMaster]
  $cell setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $cell setPlacementStatus PLACED
  return $cell
}

# Trunk cells are named clock_ and their part. The hub's own net is the
# root of the registers' tree and stays free.
proc trunk_cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(root|spine|h_|tap_|pad|hub)} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc trunk_net_names {} {
  global core_clock
  set block [ord::get_db_block]
  set names [list [[[$block findBTerm $core_clock] getNet] getName]]
  foreach name [trunk_cell_names] {
    if {$name ne "clock_hub"} {
      lappend names [[[[$block findInst $name] findITerm Y] getNet] getName]
    }
  }
  return $names
}

# Fixed cells, the trunk's wide rule, and no change by later steps
proc hold_trunk {} {
  set block [ord::get_db_block]
  foreach name [trunk_cell_names] {
    [$block findInst $name] setPlacementStatus FIRM
  }
  foreach name [trunk_net_names] {
    assign_ndr -ndr clock_trunk -net $name
  }
  set_dont_touch [get_cells [trunk_cell_names]]
  set_dont_touch [get_nets [trunk_net_names]]
}

proc release_trunk {} {
  unset_dont_touch [get_cells [trunk_cell_names]]
  unset_dont_touch [get_nets [trunk_net_names]]
}

proc connect_trunk {driver load name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$driver findITerm Y] connect $net
  [$load findITerm A] connect $net
  return $net
}

# Mean and latest late arrival at the clock pins of the core clock's own
# registers, banks left out
proc register_arrivals {clock} {
  set sum 0.0
  set latest -1e9
  set count 0
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    set latest [expr {max($latest, $arrival)}]
    incr count
  }
  return [list [expr {$sum / $count}] $latest]
}

proc mean_register_arrival {clock} {
  return [lindex [register_arrivals $clock] 0]
}

# The banks' flops come their own insertion after their clock pins, which
# their view gives by the slew there. Buffers go in ahead of the hub while
# the registers are earlier than the flops by over half a buffer, or ahead
# of the bank H while they are later.
proc balance_hub {hub bank_iterms lib_file pad_master} {
  global core_clock
  # the bank H's first cells, which no other cell of the H drives
  set bank_loads {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_(h|tap)_} [$inst getName]]} {
      set driver [driver_iterm [[$inst findITerm A] getNet]]
      if {![regexp {^clock_(h|tap)_} [[$driver getInst] getName]]} {
        lappend bank_loads [get_pins [$inst getName]/A]
      }
    }
  }
  set register_loads [list [get_pins [$hub getName]/A]]
  lassign [iterm_location [$hub findITerm A]] x y
  set location [list [microns $x] [microns $y]]

  set step 20.0
  set last_gap ""
  set added {}
  for {set round 0} {$round < 64} {incr round} {
    set sum 0.0
    foreach iterm $bank_iterms {
      set pin [get_pins [iterm_pin_name $iterm]]
      set slew [get_property $pin slew_max_rise]
      set sum [expr {$sum + [get_property $pin arrival_max_rise] + [block_insertion $lib_file [[$iterm getMTerm] getName] $slew]}]
    }
    set bank [expr {$sum / [llength $bank_iterms]}]
    set registers [mean_register_arrival $core_clock]
    set gap [expr {$bank - $registers}]
    if {$last_gap ne ""} {
      set step [expr {max(5.0, abs($last_gap - $gap))}]
    }
    puts [format "balance: bank flops at %.1f ps, registers at %.1f ps, gap %.1f ps" $bank $registers $gap]
    if {abs($gap) < $step / 2 || ($last_gap ne "" && $gap * $last_gap < 0)} {
      break
    }
    set loads [expr {$gap > 0 ? $register_loads : $bank_loads}]
    set buffer [insert_buffer -buffer_cell $pad_master -load_pins $loads -location $location \
      -buffer_name clock_pad -net_name clock_pad]
    set input [list [get_pins [get_name $buffer]/A]]
    if {$gap > 0} {
      set register_loads $input
    } else {
      set bank_loads $input
    }
    lappend added [get_name $buffer]
    estimate_parasitics -placement
    set last_gap $gap
  }
  if {[llength $added]} {
    set_dont_touch [get_cells $added]
  }
  puts "balance: [llength $added] buffers added"
  return $added
}

# The reserve's leaf sits far from the registers' tree, which the tree
# builder reaches late. Its input moves up the tree, one driver at a time,
# to the net that leaves the latest register earliest: a net high in the
# tree brings the spare flops in, but its long wire to the reserve slows
# every other leaf below it.
proc rehang_leaf {leaf} {
  global core_clock
  set input [$leaf findITerm A]
  set best_net [$input getNet]
  set best_latest 1e9
  set net $best_net
  for {set level 0} {$level < 16 && $net ne "NULL"} {incr level} {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    lassign [register_arrivals $core_clock] mean latest
    puts [format "leaf: %s from %s, registers' mean %.1f ps, latest %.1f ps" [$leaf getName] [$net getName] $mean $latest]
    if {$latest < $best_latest} {
      set best_latest $latest
      set best_net $net
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![string match "clkbuf_*" [[$driver getInst] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $input disconnect
  $input connect $best_net
  estimate_parasitics -placement
  return [$best_net getName]
}

# Registers on port paths must stand near the clock's mean arrival. Each
# one that comes over the limit late moves its clock pin up the tree, a
# driver at a time, while that brings it nearer the mean.
proc pull_port_registers {clock limit} {
  set block [ord::get_db_block]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match "scan_*" [get_name $port]] && [get_name $port] ne "test_mode"} {
      lappend inputs $port
    }
  }
  set registers {}
  foreach inst [$block getInsts] {
    if {[is_register $inst]} {
      dict set registers [string map {\\ {}} [$inst getName]] $inst
    }
  }
  set flops {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {![catch {get_full_name [get_property $pin instance]} name] && [dict exists $registers $name]} {
      dict set flops $name [dict get $registers $name]
    }
  }
  set mean [mean_register_arrival $clock]
  set moved 0
  dict for {name inst} $flops {
    set clock_pin [$inst findITerm CLK]
    set pin [get_pins [iterm_pin_name $clock_pin]]
    if {$clock ni [lmap each [get_property $pin clocks] {get_name $each}]} {
      continue
    }
    set gap [expr {[get_property $pin arrival_max_rise] - $mean}]
    while {$gap > $limit} {
      set net [$clock_pin getNet]
      set driver [driver_iterm $net]
      if {$driver eq "NULL" || ![string match "clkbuf_*" [[$driver getInst] getName]]} {
        break
      }
      $clock_pin disconnect
      $clock_pin connect [[[$driver getInst] findITerm A] getNet]
      estimate_parasitics -placement
      set next [expr {[get_property $pin arrival_max_rise] - $mean}]
      if {abs($next) >= abs($gap)} {
        $clock_pin disconnect
        $clock_pin connect $net
        estimate_parasitics -placement
        break
      }
      puts [format "port register: %s from %+.1f to %+.1f ps of the mean" $name $gap $next]
      set gap $next
      incr moved
    }
  }
  return $moved
}

# Insertion and skew at each corner, the banks' own insertion included
proc report_clock_tree_summary {} {
  foreach corner {slow fast} {
    puts "clock tree ($corner):"
    report_clock_latency -scenes $corner -include_internal_latency -digits 1
    report_clock_skew -scenes $corner -include_internal_latency -digits 1
    report_engine_clock $corner [lindex $::env(EXTRA_LIBS_[string toupper $corner]) 0]
  }
}

proc report_trunk {} {
  foreach name [concat [trunk_cell_names] clock_reserve_leaf] {
    set inst [[ord::get_db_block] findInst $name]
    lassign [iterm_location [$inst findITerm Y]] x y
    puts [format "trunk: %-20s %-20s at (%7.1f %7.1f), late arrival %6.1f ps" $name [[$inst getMaster] getName] \
      [microns $x] [microns $y] [get_property [get_pins $name/Y] arrival_max_rise]]
  }
}

# Insertion and skew across the engine at one corner: the top's registers,
# and the banks' flops between their views' shortest and longest clock tree
# paths after the bank pins, each midway between early and late
proc report_engine_clock {corner lib_file} {
  global core_clock
  set low 1e9
  set high -1e9
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $core_clock -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set arrival [clock_pin_arrival $pin $corner]
    if {$arrival eq ""} {
      continue
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set sum [expr {$sum + $arrival}]
    incr count
  }
  set bank_low 1e9
  set bank_high -1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/$core_clock]
    set arrival [clock_pin_arrival $pin $corner]
    set slew [get_property $pin slew_max_rise]
    set bank_low [expr {min($bank_low, $arrival + [block_insertion $lib_file $core_clock $slew min_clock_tree_path])}]
    set bank_high [expr {max($bank_high, $arrival + [block_insertion $lib_file $core_clock $slew])}]
  }
  puts [format "engine clock (%s): registers %.1f to %.1f ps (mean %.1f), bank flops %.1f to %.1f ps, insertion %.1f ps, skew %.1f ps" \
    $corner $low $high [expr {$sum / max(1, $count)}] $bank_low $bank_high [expr {max($high, $bank_high)}] \
    [expr {max($high, $bank_high) - min($low, $bank_low)}]]
}

proc report_timing_corners {label} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    puts [format "timing (%s, %s): setup %.1f ps, hold %.1f ps" $label $name \
      [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -sort_by_slack -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -sort_by_slack -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Clock insertion of a hardened block from its Liberty view: the rise of
# its clock pin's max_clock_tree_path (or min) arc at the given input slew, in ps
proc block_insertion {lib_file pin_name slew {arc_type max_clock_tree_path}} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    set scale [dict get {ps 1.0 ns 1000.0} $unit]
  }
  if {![regexp -indices "pin\\s*\\(\\s*\"?$pin_name\"?\\s*\\)" $text found]} {
    error "no pin $pin_name in $lib_file"
  }
  set body [string range $text [lindex $found 1] end]
  if {[regexp -indices {\n\s*pin\s*\(} $body next]} {
    set body [string range $body 0 [lindex $next 0]]
  }
  set arc [string first $arc_type $body]
  if {$arc < 0 || ![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} \
      [string range $body $arc end] -> template values]} {
    return 0.0
  }
  set values [split [string map {" " ""} $values] ,]
  if {[llength $values] == 1} {
    return [expr {[lindex $values 0] * $scale}]
  }
  set start [string first "lu_table_template($template)" $text]
  regexp {index_1\s*\(\s*"([^"]+)"} [string range $text $start end] -> index
  set index [split [string map {" " ""} $index] ,]

  # linear between the table's points, held at its ends
  set slew [expr {$slew / $scale}]
  set last [expr {[llength $index] - 1}]
  if {$slew <= [lindex $index 0]} {
    return [expr {[lindex $values 0] * $scale}]
  }
  for {set i 1} {$i <= $last} {incr i} {
    set low [lindex $index [expr {$i - 1}]]
    set high [lindex $index $i]
    if {$slew <= $high} {
      set share [expr {($slew - $low) / ($high - $low)}]
      set value [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
      return [expr {$value * $scale}]
    }
  }
  return [expr {[lindex $values $last] * $scale}]
}

# Nets between the ports and their buffers, which are held so that no repair
# takes a buffer out: every port but the clocks and the test controls, whose
# trees the repairs build
proc held_port_nets {} {
  set ports {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[get_name $port] ni {scan_en test_mode}} {
      lappend ports $port
    }
  }
  return [get_nets -of_objects $ports]
}
