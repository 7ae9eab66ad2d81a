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

proc build_clock_trees {nets root_master buffers leaf_gates {options {}}} {
  clock_tree_synthesis -clk_nets $nets -root_buf $root_master -buf_list $buffers {*}$options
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
    if {abs($gap) < $step / 2} {
      break
    }
    # A pad that carried the gap past zero stays only if it left it
    # smaller. One pad ahead of the bank H once turned 18.1 ps of late
    # registers into 33.6 ps of late banks and was kept.
    if {$last_gap ne "" && $gap * $last_gap < 0} {
      if {abs($gap) > abs($last_gap)} {
        remove_pad [lindex $added end]
        set added [lrange $added 0 end-1]
        estimate_parasitics -placement
        puts [format "balance: the last pad taken out again, gap %.1f ps" $last_gap]
      }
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

# Mean clock arrival at the banks' registers at a corner, from their views:
# each bank's clock pin, its latest flop's insertion at the pin's slew, less
# bank_register_tail, by which the registers' mean comes before that flop
proc bank_register_mean {corner lib_file} {
  global bank_master core_clock bank_register_tail
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      set pin [get_pins [$inst getName]/$core_clock]
      set slew [get_property $pin slew_max_rise]
      set sum [expr {$sum + [clock_pin_arrival $pin $corner] + [block_insertion $lib_file $core_clock $slew]}]
      incr count
    }
  }
  return [expr {$sum / $count - $bank_register_tail}]
}

# The project's flat timing counts the port budgets from the register
# nearest the mean of every register, the banks' included, which the banks'
# views hide from the flow and the sign-off. That register is later at FF
# than the top's reference by about the banks' lag behind it, so the report
# outputs are padded for hold against a reference that much later, and
# margin more, and the constraints are then read again. The lag follows the
# layout: the flat check's gap was 21.4 ps in one and 23.2 ps in another,
# where the views gave 26.5 ps. A repair margin just under zero keeps the
# repair to the outputs that miss that reference: at zero it pads every end
# that meets hold narrowly as well, which took 126 buffers and 19 ps of the
# outputs' setup at SS.
proc pad_report_outputs {margin spef args} {
  set core [at_mean_arrival core_clk]
  set lag [expr {[bank_register_mean fast [lindex $::env(EXTRA_LIBS_FAST) 0]] - [clock_pin_arrival [lindex $core end] fast]}]
  set extra [expr {max(0.0, $lag) + $margin}]
  puts [format "outputs: the banks' registers %.1f ps after the reference at FF, report outputs padded against %.1f ps" $lag $extra]
  set_output_delay {*}$core -min [expr {-$extra}] [get_ports {rpt_valid rpt_data*}]
  repair_timing -hold -hold_margin -0.01 {*}$args
  reread_constraints
  read_scene_parasitics $spef
}

# Takes out a pad that insert_buffer put in, its loads back on its input
proc remove_pad {name} {
  set inst [[ord::get_db_block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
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
    incr moved [pull_up $clock_pin [list $pin] $mean $limit "port register: $name"]
  }
  return $moved
}

# Moves a clock input up the tree, a driver at a time, while the mean
# arrival at the pins is over the limit after the mean given and the move
# brings it nearer. Returns the moves.
proc pull_up {input pins mean limit label} {
  set moved 0
  set gap [expr {[mean_arrival $pins] - $mean}]
  while {$gap > $limit} {
    set net [$input getNet]
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![string match "clkbuf_*" [[$driver getInst] getName]]} {
      break
    }
    $input disconnect
    $input connect [[[$driver getInst] findITerm A] getNet]
    estimate_parasitics -placement
    set next [expr {[mean_arrival $pins] - $mean}]
    if {abs($next) >= abs($gap)} {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      break
    }
    puts [format "%s from %+.1f to %+.1f ps of the mean" $label $gap $next]
    set gap $next
    incr moved
  }
  return $moved
}

# Location of every placed cell but the fillers
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced] && ![string match "FILLER*" [[$inst getMaster] getName]]} {
      dict set places [$inst getName] [$inst getLocation]
    }
  }
  return $places
}

# Cells that stand farther than the limit (um) from their place go back to
# it; returns their count
proc restore_places {places limit} {
  set block [ord::get_db_block]
  set reach [dbu $limit]
  set moved 0
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isFixed]} {
      continue
    }
    lassign $place x y
    lassign [$inst getLocation] nx ny
    if {abs($nx - $x) + abs($ny - $y) > $reach} {
      puts [format "eco: %s back from (%.1f %.1f) to (%.1f %.1f)" $name [microns $nx] [microns $ny] [microns $x] [microns $y]]
      $inst setLocation $x $y
      incr moved
    }
  }
  return $moved
}

# Nets that carry ports under case analysis in both modes (the scan enable
# and test mode) to their loads, through repeaters. A repeater that inverts
# is an error: the trees are built of buffers, and a setup repair once put
# a lone inverter into a branch of the scan enable's tree, which turned the
# scan enable of bank 1 and three registers over in both modes.
proc constant_tree_nets {ports} {
  set block [ord::get_db_block]
  set nets {}
  set queue [lmap port $ports {[$block findBTerm $port] getNet}]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || ![is_repeater [$inst getMaster]]} {
        continue
      }
      if {[string match "INV*" [[$inst getMaster] getName]]} {
        error "constant tree: [$inst getName] inverts [$net getName]"
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return [dict values $nets]
}

# Holds those nets against repair, or lets them go; returns their count
proc hold_constant_trees {ports hold} {
  set nets [constant_tree_nets $ports]
  foreach net $nets {
    $net setDoNotTouch $hold
  }
  return [llength $nets]
}

# Registers whose names match the pattern
proc matching_registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

# Each register whose name matches the pattern drives the port named after
# it. They go in columns by their pins, in the pins' order along the edge,
# on the row at each pin, and are fixed until global placement has put the
# rest around them. Returns the registers.
proc hold_report_registers {pattern columns inset pitch} {
  set block [ord::get_db_block]
  set entries {}
  foreach inst [matching_registers $pattern] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^[^.]+\.([^$]+)\$} $name -> port] || [set bterm [$block findBTerm $port]] eq "NULL"} {
      error "report: no port for register $name"
    }
    lassign [bterm_location $bterm] x y
    lappend entries [list $y $x $inst]
  }
  if {![llength $entries]} {
    error "report: no register matches $pattern"
  }
  set rows [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]
  set placed {}
  set index 0
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry y x inst
    set row ""
    foreach pair $rows {
      set box [[lindex $pair 1] getBBox]
      if {$y >= [$box yMin] && $y < [$box yMax] && $x > [$box xMin]} {
        set row [lindex $pair 1]
        break
      }
    }
    if {$row eq ""} {
      error "report: no row at the pin of [$inst getName]"
    }
    set site [[$row getSite] getWidth]
    set left [expr {$x - [dbu $inset] - ($index % $columns) * [dbu $pitch] - [[$inst getMaster] getWidth]}]
    set left [expr {[[$row getBBox] xMin] + (($left - [[$row getBBox] xMin]) / $site) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend placed $inst
    incr index
  }
  return $placed
}

# The report registers' leaves hang from their root directly, each on a
# run of registers along the edge, with no level of the tree builder's
# between them: those lightly loaded buffers scaled less between the
# corners than the gated registers' trees. Returns the leaves.
proc build_report_leaves {root master_name size} {
  set block [ord::get_db_block]
  set root_net [[$root findITerm Y] getNet]
  set entries {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      lassign [inst_center [$iterm getInst]] x y
      lappend entries [list $y $x $iterm]
    }
  }
  set entries [lsort -integer -index 0 $entries]
  set count [llength $entries]
  set groups [expr {int(ceil($count / double($size)))}]
  set leaves {}
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * $count / $groups}]
    set last [expr {($group + 1) * $count / $groups - 1}]
    set members [lrange $entries $first $last]
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $members {
      set sum_y [expr {$sum_y + [lindex $entry 0]}]
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
    }
    set name clock_report_leaf_$group
    set leaf [trunk_buffer $name $master_name [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm Y] connect $net
    foreach entry $members {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend leaves $leaf
  }
  return $leaves
}

# Register clock pins below a buffer, through the tree it drives
proc registers_below {buffer} {
  set pins {}
  foreach {net depth} [tree_nets [[$buffer findITerm Y] getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        lappend pins [get_pins [iterm_pin_name $iterm]]
      }
    }
  }
  return $pins
}

# A chain of buffers from the driver of a net to a load, one at each pitch
# (um) along straight runs through the corner points given ({x y} in
# database units); returns the chain's cells, the load last
proc feed_chain {net load master_name pitch name {corners {}}} {
  set points [concat [list [iterm_location [driver_iterm $net]]] $corners [list [iterm_location [$load findITerm A]]]]
  set length 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set steps [expr {max(1, int(ceil($length / double([dbu $pitch]))))}]
  set cells {}
  for {set step 1} {$step < $steps} {incr step} {
    # the point this far along the runs
    set left [expr {$length * $step / double($steps)}]
    for {set index 1} {$index < [llength $points]} {incr index} {
      lassign [lindex $points [expr {$index - 1}]] x0 y0
      lassign [lindex $points $index] x1 y1
      set run [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$left <= $run || $index == [llength $points] - 1} {
        set share [expr {$run > 0 ? min(1.0, $left / $run) : 0.0}]
        break
      }
      set left [expr {$left - $run}]
    }
    set cell [trunk_buffer ${name}_$step $master_name [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create [ord::get_db_block] ${name}_${step}_out]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    lappend cells $cell
  }
  [$load findITerm A] connect $net
  return [concat $cells [list $load]]
}

# The registers below a chain meet the mean arrival of all registers: pads
# go in ahead of the chain's head while they come earlier by over half a
# pad, and the head moves up the tree while they come later by over the
# limit. Returns the pads' and moves' count.
proc balance_feed {head root pad_master limit} {
  global core_clock
  set pins [registers_below $root]
  lassign [iterm_location [$head findITerm A]] x y
  set location [list [microns $x] [microns $y]]
  set step 20.0
  set pads 0
  unset_dont_touch [get_cells [$head getName]]
  set moves [pull_up [$head findITerm A] $pins [mean_register_arrival $core_clock] $limit "feed: [$head getName]"]
  for {set round 0} {$round < 32} {incr round} {
    set gap [expr {[mean_arrival $pins] - [mean_register_arrival $core_clock]}]
    puts [format "feed: registers below %s %+.1f ps of the mean" [$root getName] $gap]
    if {$gap > -$step / 2} {
      break
    }
    set before [mean_arrival $pins]
    set pad [insert_buffer -buffer_cell $pad_master -load_pins [get_pins [$head getName]/A] -location $location \
      -buffer_name clock_feed_pad -net_name clock_feed_pad]
    set_dont_touch [get_cells [$head getName]]
    set head [[ord::get_db_block] findInst [get_name $pad]]
    estimate_parasitics -placement
    set step [expr {max(5.0, [mean_arrival $pins] - $before)}]
    incr pads
  }
  set_dont_touch [get_cells [$head getName]]
  return [expr {$pads + $moves}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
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
