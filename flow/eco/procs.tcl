# Patch, sweep, placement, clock and scan helpers of the ECO

# Bracketed names as the database keeps them
proc patch_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# The patch of flow/eco/cones.py as a dict of flat lists
proc read_patch {file} {
  set patch [dict create cells {} registers {} pins {} endpoints {} outputs {}]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    set fields [lassign [split $line \t] kind]
    switch -- $kind {
      cell {dict lappend patch cells {*}$fields}
      register {dict lappend patch registers {*}$fields}
      pin {dict lappend patch pins {*}$fields}
      endpoint {dict lappend patch endpoints {*}$fields}
      output {dict lappend patch outputs {*}$fields}
      default {error "patch: unknown line '$line'"}
    }
  }
  close $stream
  return $patch
}

# The net of a patch reference. New nets are made on first use, and an
# input port gets a buffer of its own, whose output is the cone's net.
proc patch_net {reference} {
  global block patch_nets port_nets port_buffer_master
  lassign [split $reference |] kind name pin
  switch -- $kind {
    new {
      if {![dict exists $patch_nets $name]} {
        dict set patch_nets $name [odb::dbNet_create $block eco_net_[dict size $patch_nets]]
      }
      return [dict get $patch_nets $name]
    }
    port {
      if {![dict exists $port_nets $name]} {
        set stem [string map {[ _ ] {}} $name]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_master] eco_input_$stem]
        set net [odb::dbNet_create $block eco_input_${stem}_net]
        [$buffer findITerm A] connect [[$block findBTerm $name] getNet]
        [$buffer findITerm Y] connect $net
        dict set port_nets $name $net
      }
      return [dict get $port_nets $name]
    }
    out {
      set inst [$block findInst [patch_name $name]]
      if {$inst eq "NULL"} {
        error "patch: no instance $name"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "patch: $name/$pin drives no net"
      }
      return $net
    }
  }
  error "patch: unknown reference $reference"
}

proc patch_net_stem {name} {
  return [string map {. _ [ _ ] {} $ {}} $name]
}

proc driver_iterm_inst {net} {
  return [[driver_iterm $net] getInst]
}

proc sweepable {inst} {
  global kept_patterns
  set master [$inst getMaster]
  if {[$master isBlock] || [is_register $inst] || [is_clock_gate $inst] || [$inst isDoNotTouch]} {
    return 0
  }
  return [expr {![inst_matches $inst $kept_patterns]}]
}

proc net_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Removes the gates that drive nothing, starting from the named nets and
# working back through each removed gate's inputs; returns their count
proc sweep {names} {
  global block
  set removed 0
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_loads $net] > 0} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {![sweepable $inst]} {
      continue
    }
    set inputs {}
    set outputs {}
    set dead 1
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $pin_net
        if {[net_loads $pin_net] > 0} {
          set dead 0
        }
      } else {
        lappend inputs [$pin_net getName]
      }
    }
    if {!$dead} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
    incr removed
    lappend names {*}$inputs
  }
  return $removed
}

# Centre of a placed pin, or "" for one not yet placed
proc pin_point {iterm} {
  set inst [$iterm getInst]
  if {![$inst isPlaced]} {
    return ""
  }
  return [iterm_location $iterm]
}

# Unplaced cells go to the mean of their nets' centres, each net's centre
# taken over its other pins that are placed, in a few rounds so that chains
# of new cells settle between their ends
proc place_amid_pins {cells rounds} {
  set open {}
  foreach cell $cells {
    if {![$cell isPlaced]} {
      lappend open $cell
    }
  }
  set points {}
  for {set round 0} {$round < $rounds} {incr round} {
    foreach cell $open {
      set sum_x 0.0
      set sum_y 0.0
      set nets 0
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        set centre [net_centre $net $cell $points]
        if {$centre ne ""} {
          set sum_x [expr {$sum_x + [lindex $centre 0]}]
          set sum_y [expr {$sum_y + [lindex $centre 1]}]
          incr nets
        }
      }
      if {$nets} {
        dict set points $cell [list [expr {round($sum_x / $nets)}] [expr {round($sum_y / $nets)}]]
      }
    }
  }
  foreach cell $open {
    if {![dict exists $points $cell]} {
      error "place: [$cell getName] has no placed neighbour"
    }
    place_centred $cell [dict get $points $cell]
  }
  return [llength $open]
}

proc net_centre {net cell points} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach other [$net getITerms] {
    set other_cell [$other getInst]
    if {$other_cell eq $cell} {
      continue
    }
    if {[dict exists $points $other_cell]} {
      set point [dict get $points $other_cell]
    } else {
      set point [pin_point $other]
    }
    if {$point ne ""} {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [bterm_location $bterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} {
    return ""
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Candidates sorted by distance from a cell: {distance item} pairs
proc by_distance {cell located} {
  set point [inst_center $cell]
  set ranked {}
  foreach entry $located {
    lassign $entry item x y
    lappend ranked [list [distance $point [list $x $y]] {*}$item]
  }
  return [lsort -integer -index 0 $ranked]
}

# Ungated leaves of the registers' tree, as {{net register} x y} at the
# leaf's buffer, so that a new register's wire to it stays short
proc ungated_leaves {flops} {
  set leaves {}
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    set driver [driver_iterm $net]
    set driver_name [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
    if {![string match "clkbuf_*" $driver_name] && ![string match "clock_report_leaf_*" $driver_name]} {
      continue
    }
    if {[behind_clock_gate $net]} {
      continue
    }
    if {![dict exists $leaves [$net getName]]} {
      dict set leaves [$net getName] [list [list $net $flop] {*}[inst_center [$driver getInst]]]
    }
  }
  return [dict values $leaves]
}

# Whether a leaf clocks a register whose name matches the pattern
proc leaf_serves {net pattern} {
  foreach iterm [$net getITerms] {
    if {[string match $pattern [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# Whether a clock net is driven through buffers from a clock gate
proc behind_clock_gate {net} {
  while {[set driver [driver_iterm $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      return 1
    }
    if {![is_repeater [$inst getMaster]]} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return 0
}

# A leaf with room whose registers see the clock within the port
# registers' limit of the mean arrival, since every new register of the
# revision sits on a port path: of the nearest few, the earliest, which
# leaves the most of the period to the output paths
proc nearest_leaf {flop flops} {
  global leaf_counts leaf_added_sinks leaf_places leaf_arrivals core_clock port_register_skew
  global report_leaf_pattern report_leaf_added_sinks
  if {![info exists leaf_places]} {
    set leaf_places [ungated_leaves $flops]
    set leaf_arrivals [dict create mean [mean_register_arrival $core_clock]]
  }
  set choices {}
  foreach entry [by_distance $flop $leaf_places] {
    lassign $entry distance net sink
    set name [$net getName]
    if {![dict exists $leaf_counts $name]} {
      dict set leaf_counts $name 0
      dict set leaf_arrivals $name [get_property [get_pins [$sink getName]/CLK] arrival_max_rise]
    }
    set gap [expr {[dict get $leaf_arrivals $name] - [dict get $leaf_arrivals mean]}]
    set room $leaf_added_sinks
    if {[leaf_serves $net $report_leaf_pattern]} {
      set room $report_leaf_added_sinks
    }
    if {[dict get $leaf_counts $name] < $room && abs($gap) <= $port_register_skew} {
      lappend choices [list $gap $net]
      if {[llength $choices] == 4} {
        break
      }
    }
  }
  if {![llength $choices]} {
    error "clock: no leaf left for [$flop getName]"
  }
  set net [lindex [lsort -real -index 0 $choices] 0 1]
  dict incr leaf_counts [$net getName]
  return $net
}

# Leaves of the scan enable's tree that still have room under the tree's fanout
proc nearest_enable {flop flops} {
  global enable_counts scan_enable_fanout enable_places
  if {![info exists enable_places]} {
    set enable_places {}
    foreach other $flops {
      lappend enable_places [list [[$other findITerm SE] getNet] {*}[inst_center $other]]
    }
  }
  foreach entry [by_distance $flop $enable_places] {
    set net [lindex $entry 1]
    set name [$net getName]
    if {![dict exists $enable_counts $name]} {
      dict set enable_counts $name [net_loads $net]
    }
    if {[dict get $enable_counts $name] < $scan_enable_fanout} {
      dict incr enable_counts $name
      return $net
    }
  }
  error "scan: no scan enable net left for [$flop getName]"
}

# Flops after which a run can enter their chain: the QN net reaches the
# next flop's SI directly, and the flop is no synchronizer's first stage
proc chain_links {flops pairs} {
  set links {}
  foreach flop $flops {
    if {[dict exists $pairs [$flop getName]]} {
      continue
    }
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL" || [llength [chain_inputs $net]] != 1} {
      continue
    }
    lappend links [list $flop {*}[inst_center $flop]]
  }
  return $links
}

proc chain_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
      lappend found $iterm
    }
  }
  return $found
}

proc nearest_link {flop links} {
  return [lindex [by_distance $flop $links] 0 1]
}

# A run of new flops enters the chain after a flop, in curve order from it
proc splice_run {flop run} {
  set net [[$flop findITerm QN] getNet]
  set next [lindex [chain_inputs $net] 0]
  set ordered [orient_run [curve_order $run] [inst_center $flop]]
  $next disconnect
  set previous $net
  foreach new $ordered {
    [$new findITerm SI] connect $previous
    set previous [[$new findITerm QN] getNet]
  }
  $next connect $previous
  puts "scan: [llength $ordered] new flops after [$flop getName], ahead of [[$next getInst] getName]"
}

proc report_leaves {} {
  global leaf_counts leaf_arrivals
  dict for {name added} $leaf_counts {
    if {$added} {
      set net [[ord::get_db_block] findNet $name]
      puts [format "clock: %d new sinks on %s, %d in all, %+.1f ps of the mean" $added $name [net_loads $net] \
        [expr {[dict get $leaf_arrivals $name] - [dict get $leaf_arrivals mean]}]]
    }
  }
}

# Worst slack of the revision's port paths: into and out of the sample
# pin registers, and at the report pins
proc report_port_paths {label} {
  set groups [list \
    "smp_* to the sample registers" [list -from [get_ports smp_*]] \
    "sample registers to the intake" [list -from [get_cells -quiet u_sample_pins.*]] \
    "rpt_ready in" [list -from [get_ports rpt_ready]] \
    "report registers" [list -to [get_cells -quiet u_report_pins.*]] \
    "rpt_valid and rpt_data out" [list -to [get_ports {rpt_valid rpt_data*}]]]
  foreach {name options} $groups {
    if {[llength [lindex $options 1]] == 0} {
      puts [format "paths (%s): %-32s none" $label $name]
      continue
    }
    set figures {}
    foreach delay {max min} {
      set paths [find_timing_paths {*}$options -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $paths]} {
        lappend figures [format "%s %.1f ps" [dict get {max setup min hold} $delay] [get_property [lindex $paths 0] slack]]
      } else {
        lappend figures "[dict get {max setup min hold} $delay] -"
      }
    }
    puts [format "paths (%s): %-32s %s" $label $name [join $figures {, }]]
  }
}

# A point moved from a pin into the core by a distance, across its edge
proc inside_pin {bterm distance} {
  set die [[ord::get_db_block] getDieArea]
  lassign [bterm_location $bterm] x y
  set step [dbu $distance]
  if {$y >= [$die yMax] - [dbu 1.0]} {
    return [list $x [expr {$y - $step}]]
  } elseif {$y <= [$die yMin] + [dbu 1.0]} {
    return [list $x [expr {$y + $step}]]
  } elseif {$x >= [$die xMax] - [dbu 1.0]} {
    return [list [expr {$x - $step}] $y]
  }
  return [list [expr {$x + $step}] $y]
}

proc place_centred {cell point} {
  lassign $point x y
  set master [$cell getMaster]
  $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $cell setPlacementStatus PLACED
}

# A new register that drives an output port through new gates alone
# stands by that port's buffer, so that the port's path stays short
proc anchor_output_registers {outputs new_cells distance} {
  set block [ord::get_db_block]
  set anchored 0
  foreach {port reference} $outputs {
    set bterm [$block findBTerm $port]
    set buffer [[driver_iterm [$bterm getNet]] getInst]
    set net [[$buffer findITerm A] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver [driver_iterm $net]
      if {$driver eq "NULL" || [lsearch -exact $new_cells [$driver getInst]] < 0} {
        break
      }
      set cell [$driver getInst]
      if {[is_register $cell]} {
        lassign [inst_center $buffer] x y
        lassign [inside_pin $bterm $distance] px py
        place_centred $cell [list [expr {$x + $px - [lindex [bterm_location $bterm] 0]}] [expr {$y + $py - [lindex [bterm_location $bterm] 1]}]]
        incr anchored
        break
      }
      set net [[$cell findITerm A] getNet]
    }
  }
  return $anchored
}

# Gates of the patch between a new register and its ports or its own D
# stand beside it: those that feed its D, and those that take its QN to
# an output buffer
proc place_by_registers {flops new_cells} {
  set placed 0
  foreach flop $flops {
    if {![is_register $flop] || ![$flop isPlaced]} {
      continue
    }
    set point [inst_center $flop]
    set nets [list [[$flop findITerm D] getNet]]
    for {set depth 0} {$depth < 2} {incr depth} {
      set next {}
      foreach net $nets {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
          continue
        }
        set cell [$driver getInst]
        if {[lsearch -exact $new_cells $cell] < 0 || [$cell isPlaced]} {
          continue
        }
        place_centred $cell $point
        incr placed
        foreach iterm [$cell getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [$iterm getNet]
          }
        }
      }
      set nets $next
    }
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isInputSignal] && [lsearch -exact $new_cells $cell] >= 0 && ![$cell isPlaced]} {
        set output [[$cell findITerm Y] getNet]
        if {$output ne "NULL" && [reaches_output_port $output]} {
          place_centred $cell $point
          incr placed
        }
      }
    }
  }
  return $placed
}

# Whether a net drives an output port, straight or through one buffer
proc reaches_output_port {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]]} {
        return 1
      }
    }
  }
  return 0
}

# A copied gate whose loads lie far apart, such as the core reset's
# inverter, which the revision's cones read both at the north-west pins
# and at the east pins, gets a copy for each group of far loads, at the
# group's centre. One copy for both groups had stood half way, in a channel
# between banks, and the report stage's reset missed setup by 18.5 ps.
proc split_far_loads {cells reach} {
  set block [ord::get_db_block]
  set copies 0
  foreach cell $cells {
    if {[is_register $cell] || [$cell getFirstOutput] eq "NULL"} {
      continue
    }
    set net [[$cell getFirstOutput] getNet]
    set point [inst_center $cell]
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [distance $point [iterm_location $iterm]] > [dbu $reach]} {
        lappend far $iterm
      }
    }
    if {![llength $far] || [llength [$net getBTerms]]} {
      continue
    }
    # far loads within the reach of a group's first load share a copy
    set groups {}
    foreach iterm $far {
      set point [iterm_location $iterm]
      set index 0
      foreach group $groups {
        if {[distance [lindex $group 0] $point] <= [dbu $reach]} {
          break
        }
        incr index
      }
      if {$index == [llength $groups]} {
        lappend groups [list $point $iterm]
      } else {
        lset groups $index [concat [lindex $groups $index] [list $iterm]]
      }
    }
    set suffix ""
    foreach group $groups {
      set loads [lrange $group 1 end]
      set copy [odb::dbInst_create $block [$cell getMaster] [$cell getName]_far$suffix]
      set copy_net [odb::dbNet_create $block [$net getName]_far$suffix]
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      [$copy getFirstOutput] connect $copy_net
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        lassign [iterm_location $iterm] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $copy_net
      }
      place_centred $copy [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
      puts "eco: [$cell getName] copied as [$copy getName] for [llength $loads] loads over $reach um away"
      incr copies
      set suffix [expr {$suffix eq "" ? 1 : $suffix + 1}]
    }
  }
  return $copies
}

# The revision keeps the base's clock tree as it stands: every placed cell
# that drives a clock is held through the revision's legalizations, which
# had moved a report leaf by one site to make room for new cells by the
# east pins. Returns the cells, for release_cells.
proc hold_clock_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [sta::db_to_sta_inst $inst] -filter "direction == output"] {
      if {[sta::is_clock $pin]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
        break
      }
    }
  }
  puts "eco: [llength $held] clock cells held"
  return $held
}

proc release_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}
