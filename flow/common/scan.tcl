# Scan flops, chains by location and the scan_en tree, written on odb

# Scan twin of a flop master as {twin invert}, or "" for none
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    return [list SDFHx${drive}_ASAP7_75t_$flavor 0]
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master_name -> flavor]} {
    return [list SDFHx4_ASAP7_75t_$flavor 1]
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match "SDFH*" [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc inst_matches {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# ASAP7's scan flop (SDFH) has QN only, so a chain inverts at every stage.
# A plain DFFHQN maps pin for pin. DFFHQx4 has Q, so its scan twin gets an
# inverter ahead of D and keeps the register's value on the old Q net.
proc swap_scan_flops {scan_enable_port exclude_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  set inverted 0
  set left_out {}

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_register $inst] || [is_scan_flop $inst]} {
      continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq "" || [inst_matches $inst $exclude_patterns]} {
      lappend left_out "[$inst getName] ($master_name)"
      continue
    }
    lassign $twin twin_name invert
    set name [$inst getName]

    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        dict set pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]

    dict for {pin net} $pins {
      switch -- $pin {
        Q {
          [$scan_flop findITerm QN] connect $net
        }
        D {
          if {$invert} {
            set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] ${name}_scan_d_inv]
            set inverted_net [odb::dbNet_create $block ${name}_scan_d]
            [$inverter findITerm A] connect $net
            [$inverter findITerm Y] connect $inverted_net
            [$scan_flop findITerm D] connect $inverted_net
            incr inverted
          } else {
            [$scan_flop findITerm D] connect $net
          }
        }
        default {
          [$scan_flop findITerm $pin] connect $net
        }
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }

  puts "scan: $swapped flops swapped for scan flops, $inverted behind an inverter"
  puts "scan: [llength $left_out] registers left off the chains"
  foreach entry $left_out {
    puts "scan:   $entry"
  }
  return $swapped
}

# Output pin that drives a net, or NULL
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# A buffer or inverter: one data input, one output, no clock
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 0
    }
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } else {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Clock port behind a register's CLK pin
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {[string match "ICG*" [$master getName]]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# The register that drives a data net through repeaters alone, or "NULL"
proc source_register {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return $inst
    }
    if {![is_repeater [$inst getMaster]]} {
      return "NULL"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return "NULL"
}

# Registers that a net reaches through repeaters alone
proc sink_registers {net} {
  set sinks {}
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend sinks $inst
          }
        } elseif {[is_repeater [$inst getMaster]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Synchronizer first stages: registers fed straight from a register of
# another clock. Each is kept just ahead of its second stage in a chain,
# so that its output reaches nothing but that stage.
proc synchronizer_pairs {flops clock_of} {
  set pairs {}
  foreach flop $flops {
    set source [source_register [[$flop findITerm D] getNet]]
    if {$source eq "NULL" || ![dict exists $clock_of [$source getName]]} {
      continue
    }
    if {[dict get $clock_of [$source getName]] eq [dict get $clock_of [$flop getName]]} {
      continue
    }
    set output [$flop findITerm QN]
    set seconds [sink_registers [$output getNet]]
    if {[llength $seconds] != 1} {
      error "synchronizer [$flop getName] drives [llength $seconds] registers"
    }
    dict set pairs [$flop getName] [lindex $seconds 0]
  }
  return $pairs
}

# Index along a Hilbert curve of side n (a power of two)
proc hilbert_index {n x y} {
  set index 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set index [expr {$index + $s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      set swap $x
      set x $y
      set y $swap
    }
  }
  return $index
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Registers in order along a Hilbert curve over the die, so that any run
# of the order is a compact patch. The curve keeps the die's aspect.
proc curve_order {flops} {
  set die [[ord::get_db_block] getDieArea]
  set span [expr {max([$die dx], [$die dy])}]
  set side 65536
  set keyed {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set gx [expr {min($side - 1, int(double($x - [$die xMin]) / $span * $side))}]
    set gy [expr {min($side - 1, int(double($y - [$die yMin]) / $span * $side))}]
    lappend keyed [list [hilbert_index $side $gx $gy] $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Flops along the curve group by group, a group being the flops behind one
# clock gate (or behind none), and the groups in the order of their centres.
# Neighbours on a chain then mostly share their gate and the tree below it,
# so their clock paths differ little and scan hold needs less padding.
proc clock_group_order {flops} {
  set groups {}
  foreach flop $flops {
    set driver [driver_iterm [[$flop findITerm CLK] getNet]]
    set gate ""
    if {$driver ne "NULL" && [is_clock_gate [$driver getInst]]} {
      set gate [[$driver getInst] getName]
    }
    dict lappend groups $gate $flop
  }
  set die [[ord::get_db_block] getDieArea]
  set span [expr {max([$die dx], [$die dy])}]
  set side 65536
  set keyed {}
  dict for {gate members} $groups {
    lassign [centroid $members] cx cy
    set gx [expr {min($side - 1, int(($cx - [$die xMin]) / $span * $side))}]
    set gy [expr {min($side - 1, int(($cy - [$die yMin]) / $span * $side))}]
    lappend keyed [list [hilbert_index $side $gx $gy] $gate]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered {*}[curve_order [dict get $groups [lindex $entry 1]]]
  }
  return $ordered
}

# Units of a chain: a lone register, or a synchronizer pair that stays
# together in first-then-second order.
proc chain_units {ordered pairs} {
  set seconds {}
  dict for {first second} $pairs {
    dict set seconds [$second getName] 1
  }
  set units {}
  foreach flop $ordered {
    set name [$flop getName]
    if {[dict exists $seconds $name]} {
      continue
    }
    if {[dict exists $pairs $name]} {
      lappend units [list $flop [dict get $pairs $name]]
    } else {
      lappend units [list $flop]
    }
  }
  return $units
}

# Split units into count runs whose register counts differ by a pair at most
proc split_units {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set runs {}
  set run {}
  set done 0
  set index 0
  foreach unit $units {
    lappend run {*}$unit
    incr done [llength $unit]
    if {$index < $count - 1 && $done >= ($index + 1) * $total / double($count)} {
      lappend runs $run
      set run {}
      incr index
    }
  }
  lappend runs $run
  while {[llength $runs] < $count} {
    lappend runs {}
  }
  return $runs
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc bterm_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Runs the chain the way round that starts nearer its entry
proc orient_run {run entry_location} {
  if {[llength $run] < 2} {
    return $run
  }
  set head [distance [inst_center [lindex $run 0]] $entry_location]
  set tail [distance [inst_center [lindex $run end]] $entry_location]
  if {$tail >= $head} {
    return $run
  }
  # a reversed run must still keep each synchronizer pair first-then-second
  return [lreverse_keeping_pairs $run]
}

proc lreverse_keeping_pairs {run} {
  global scan_pairs
  set units {}
  set index 0
  while {$index < [llength $run]} {
    set flop [lindex $run $index]
    if {[dict exists $scan_pairs [$flop getName]]} {
      lappend units [lrange $run $index [expr {$index + 1}]]
      incr index 2
    } else {
      lappend units [list $flop]
      incr index
    }
  }
  set reversed {}
  foreach unit [lreverse $units] {
    lappend reversed {*}$unit
  }
  return $reversed
}

# Wires one chain: entry net into the first SI, each QN into the next SI,
# the last QN onto the exit port. Whatever drove the exit port before (the
# RTL's tie cell, or the entry net itself where a bank's chain ran straight
# out) lets go of it, and a tie cell left driving nothing goes.
proc connect_chain {entry_net run exit_port} {
  set block [ord::get_db_block]
  set previous $entry_net
  foreach flop $run {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan_q]
      $output connect $previous
    }
  }

  set exit [$block findBTerm $exit_port]
  set old_net [$exit getNet]
  if {$old_net eq $previous} {
    return
  }
  $exit disconnect
  if {$old_net ne "NULL"} {
    set driver [driver_iterm $old_net]
    if {$driver ne "NULL" && [string match "TIE*" [[[$driver getInst] getMaster] getName]]} {
      set tie [$driver getInst]
      if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
      }
    } elseif {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  if {[llength [$previous getBTerms]] > 0} {
    # a net may meet one port only, so a chain with no register of its own
    # here gets a buffer ahead of its exit
    set stem [string map {[ _ ] {}} $exit_port]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${stem}_scan_buffer]
    set exit_net [odb::dbNet_create $block ${stem}_scan]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $exit_net
    set previous $exit_net
  }
  $exit connect $previous
}

# Scan flops of each clock, keyed by the clock port's name
proc scan_flops_by_clock {} {
  global scan_clock_of
  set scan_clock_of {}
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set clock [clock_root $inst]
    dict set scan_clock_of [$inst getName] $clock
    if {[is_scan_flop $inst]} {
      dict lappend groups $clock $inst
    }
  }
  return $groups
}

# Chain lengths for the level above, one line a chain
proc write_chain_lengths {file lengths} {
  set stream [open $file w]
  dict for {chain length} $lengths {
    puts $stream "$chain\t$length"
  }
  close $stream
}

proc report_chain {index entry run exit} {
  set first [expr {[llength $run] ? [[lindex $run 0] getName] : "-"}]
  set last [expr {[llength $run] ? [[lindex $run end] getName] : "-"}]
  puts [format "scan: chain %d  %-14s %6d flops  %-14s first %s last %s" $index $entry [llength $run] $exit $first $last]
}

# Nets that drive the clock gates' test enables, behind any buffers. Case
# analysis holds them constant in every mode, so the repairs never buffer
# them, while sign-off still holds their slew to the limit.
proc test_enable_nets {pin_name} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_clock_gate $inst]} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver [driver_iterm $net]
      if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} {
        break
      }
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    }
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# Takes out a tree that build_buffer_tree made, its sinks back on the root net
proc remove_buffer_tree {net prefix} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  foreach buffer $buffers {
    set branch [[$buffer findITerm Y] getNet]
    $buffer setDoNotTouch 0
    $branch setDoNotTouch 0
    foreach iterm [$branch getITerms] {
      if {[$iterm isInputSignal] && ![string match ${prefix}_* [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  foreach buffer $buffers {
    set branch [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $branch
  }
  return [llength $buffers]
}

# Buffer tree for a high-fanout net such as scan_en: the sinks are cut into
# compact groups along the curve, each behind a buffer at its centre, level
# by level until the root drives no more than fanout loads. The buffers are
# kept from later repairs, which would otherwise strip them. A net never
# shares its buffer's name, which a Verilog reader refuses.
proc build_buffer_tree {net master_name fanout prefix} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $master_name]
  set level 0
  set created 0
  set names {}
  while {1} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] <= $fanout} {
      break
    }
    set keyed {}
    set die [$block getDieArea]
    set span [expr {max([$die dx], [$die dy])}]
    foreach iterm $sinks {
      lassign [inst_center [$iterm getInst]] x y
      set gx [expr {min(65535, int(double($x - [$die xMin]) / $span * 65536))}]
      set gy [expr {min(65535, int(double($y - [$die yMin]) / $span * 65536))}]
      lappend keyed [list [hilbert_index 65536 $gx $gy] $iterm $x $y]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set groups [expr {int(ceil([llength $keyed] / double($fanout)))}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $keyed [expr {$group * [llength $keyed] / $groups}] [expr {($group + 1) * [llength $keyed] / $groups - 1}]]
      set name ${prefix}_${level}_$group
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member key iterm x y
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      lappend names $name
      incr created
    }
    incr level
  }
  foreach name $names {
    set_dont_touch [list [get_cells $name] [get_nets ${name}_net]]
  }
  puts "tree: [$net getName] buffered by $created ${master_name} in $level levels, at most $fanout loads each"
  return $created
}
