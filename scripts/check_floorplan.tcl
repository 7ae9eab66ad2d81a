# Floorplan and scan targets of a level, held against its flow settings and
# a saved stage (CHECK_LEVEL bank or top, CHECK_DB the database to read)

set level $::env(CHECK_LEVEL)
set database $::env(CHECK_DB)
source flow/common/load.tcl
source flow/$level/settings.tcl

set failures {}
proc expect {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    lappend failures $message
  }
}

proc tcl::mathfunc::near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Registers reached from a net through buffers and inverters, by the pin they enter
proc chain_successors {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {![[$inst getMaster] isBlock] && [is_repeater [$inst getMaster]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Output ports that a net reaches through buffers and inverters
proc reached_ports {net} {
  set ports {}
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ports [$bterm getName]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && [is_repeater [$inst getMaster]]} {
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
  return $ports
}

# Whether a net reaches a pin through buffers and inverters
proc reaches_pin {net target} {
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {$iterm eq $target} {
          return 1
        }
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && [is_repeater [$inst getMaster]]} {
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
  return 0
}

# Follows a chain from an entry net: the registers in order, and the port it ends on
proc trace_chain {entry_net} {
  set run {}
  set net $entry_net
  while {1} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      return [list $run [reached_ports $net] [llength $next]]
    }
    set flop [lindex $next 0]
    lappend run $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL" || [llength $run] > 200000} {
      return [list $run {} 0]
    }
  }
}

# Macro row, pins, rows and taps of the bank
proc check_bank {} {
  global bank_macros macro_halo target_utilization signal_layers supply_pin_layer
  global channel_flop hold_buffer hold_buffers_per_input channel_density
  global pin_edge scan_chains scan_enable_fanout stage die_y1 block
  lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

  # settings against the plan
  expect {$target_utilization == 0.62} "settings: utilization target 62% of row area"
  expect {[lindex [split $signal_layers -] end] eq "M6"} "settings: signals route up to M6 ($signal_layers)"
  expect {$supply_pin_layer eq "M6"} "settings: supply pins on M6"
  expect {$pin_edge eq "north"} "settings: signal pins on the north edge"
  expect {$scan_chains == 2} "settings: two scan chains"
  set planned {coh_i MY coh_q R0 nc_a MY nc_b R0 code R0 context R0}
  dict for {role orientation} $planned {
    expect {[lindex [dict get $bank_macros $role] 2] eq $orientation} "settings: $role macro $orientation"
  }

  # utilization on row area
  set utilization [expr {[placed_cell_area] / [row_area]}]
  if {$stage eq "floorplan"} {
    expect {abs($utilization - 0.62) <= 0.015} [format "utilization %.1f%% of row area at the floorplan, 62%% planned" [expr {100 * $utilization}]]
  } else {
    expect {$utilization <= 0.70} [format "utilization %.1f%% of row area after placement, 70%% at most" [expr {100 * $utilization}]]
  }

  # macros: orientation, edges and facing pins
  foreach {role spec} $bank_macros {
    lassign $spec pattern master orientation
    if {[catch {set inst [find_macro $pattern $master]} message]} {
      expect 0 "macro $role: $message"
      continue
    }
    set macro($role) [box_microns [$inst getBBox]]
    expect {[$inst getOrient] eq [dict get $planned $role]} "macro $role [$inst getName] is [$inst getOrient], [dict get $planned $role] planned"
    expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "macro $role is fixed"
  }
  if {[array size macro] != 6} {
    return
  }
  foreach role {coh_i coh_q nc_a nc_b code} {
    expect {near([lindex $macro($role) 1], $core_y0, 0.048)} "macro $role stands on the south edge"
  }
  expect {near([lindex $macro(coh_i) 0], $core_x0, 0.001)} "macro coh_i is flush with the west edge"
  foreach role {code context} {
    expect {near([lindex $macro($role) 2], $core_x1, 0.001)} "macro $role is flush with the east edge"
  }
  expect {near([lindex $macro(context) 3], $core_y1, 0.048)} "macro context is flush with the north edge"
  expect {[lindex $macro(coh_i) 2] < [lindex $macro(coh_q) 0] && [lindex $macro(coh_q) 2] <= [lindex $macro(nc_a) 0] + 0.001 && [lindex $macro(nc_a) 2] < [lindex $macro(nc_b) 0] && [lindex $macro(nc_b) 2] < [lindex $macro(code) 0]} \
    "macros run coh_i, coh_q, nc_a, nc_b, code from west to east"

  # channels sized for the interface flops and hold buffers of two macros
  set accumulator_master [lindex [dict get $bank_macros coh_i] 1]
  lassign [master_size $channel_flop] width height
  set flop_area [expr {$width * $height}]
  lassign [master_size $hold_buffer] width height
  set buffer_area [expr {$width * $height}]
  set cells [expr {2 * ([macro_pin_count $accumulator_master INPUT] * ($flop_area + $hold_buffers_per_input * $buffer_area) \
    + [macro_pin_count $accumulator_master OUTPUT] * $flop_area)}]
  set needed [expr {$cells / ($channel_density * ([lindex $macro(coh_i) 3] - [lindex $macro(coh_i) 1])) + 2 * $macro_halo}]
  foreach {west east} {coh_i coh_q nc_a nc_b} {
    set channel [expr {[lindex $macro($east) 0] - [lindex $macro($west) 2]}]
    expect {$channel >= $needed - 0.001 && $channel <= $needed + 1.0} [format "pin channel %s-%s is %.2f um, %.2f needed for pins and hold buffers" $west $east $channel $needed]
  }

  # rows and cells keep out of the halos
  set keepouts {}
  foreach role [array names macro] {
    lassign $macro($role) x0 y0 x1 y1
    lappend keepouts [list $role [expr {$x0 - $macro_halo + 0.001}] [expr {$y0 - $macro_halo + 0.001}] [expr {$x1 + $macro_halo - 0.001}] [expr {$y1 + $macro_halo - 0.001}]]
  }
  set intruders 0
  foreach row [$block getRows] {
    lassign [box_microns [$row getBBox]] x0 y0 x1 y1
    foreach keepout $keepouts {
      lassign $keepout role kx0 ky0 kx1 ky1
      if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
        incr intruders
      }
    }
  }
  expect {$intruders == 0} "no row enters a macro halo of $macro_halo um ($intruders do)"

  # every row piece, the short ones in the channels too, holds a tap
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match "TAPCELL*" [[$inst getMaster] getName]]} {
      dict lappend taps [[$inst getBBox] yMin] [lindex [inst_center $inst] 0]
    }
  }
  set untapped 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set found 0
    if {[dict exists $taps [$box yMin]]} {
      foreach x [dict get $taps [$box yMin]] {
        if {$x > [$box xMin] && $x < [$box xMax]} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      incr untapped
    }
  }
  expect {$untapped == 0} "every row piece holds a tap ($untapped do not)"

  # pins
  set misplaced {}
  set context_west [lindex $macro(context) 0]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
          if {[[$shape getTechLayer] getName] ne "M6"} {
            lappend misplaced "[$bterm getName] on [[$shape getTechLayer] getName]"
          }
        }
      }
      continue
    }
    lassign [box_microns [$bterm getBBox]] x0 y0 x1 y1
    if {!near($y1, $die_y1, 0.001) || $x1 > $context_west} {
      lappend misplaced [$bterm getName]
    }
  }
  expect {[llength $misplaced] == 0} "signal pins on the north edge clear of the context macro, supply pins on M6 ([lrange $misplaced 0 4])"
  check_layers M6 M6

  if {$stage eq "placement"} {
    check_taps
    check_bank_chains
  }
}

# Banks, spine, channels, pins, reserve and chains of the top
proc check_top {} {
  global bank_master bank_pattern bank_columns signal_layers supply_layers scan_chains stage block
  global spine_height channel_width core_clock fabric_clock die_x0 die_y0 die_x1 die_y1

  # settings against the plan
  expect {[lindex [split $signal_layers -] end] eq "M7"} "settings: signals route up to M7 ($signal_layers)"
  expect {$supply_layers eq {M8 M9}} "settings: supply mesh on M8 and M9"
  expect {$channel_width <= 12.0} "settings: bank channels $channel_width um, 12 at most"
  expect {$spine_height >= 27.0 && $spine_height <= 33.0} "settings: spine of about 30 um ($spine_height)"
  expect {$scan_chains == 10} "settings: ten scan chains"

  set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  expect {$ratio >= 1.7 && $ratio <= 2.3} [format "die %.1f x %.1f um, aspect %.2f, about 2:1" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $ratio]

  # banks: two rows of four, top row mirrored, port edges on the spine
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master && [regexp -- $bank_pattern [string map {\\ {}} [$inst getName]] -> index]} {
      dict set banks $index $inst
    }
  }
  expect {[dict size $banks] == 2 * $bank_columns} "[dict size $banks] banks found, [expr {2 * $bank_columns}] planned"
  if {[dict size $banks] != 2 * $bank_columns} {
    return
  }
  set spine_low 1e9
  set spine_high -1e9
  dict for {index inst} $banks {
    set box($index) [box_microns [$inst getBBox]]
    set bottom_row [expr {$index < $bank_columns}]
    set planned [expr {$bottom_row ? "R0" : "MX"}]
    expect {[$inst getOrient] eq $planned && [$inst getPlacementStatus] in {FIRM LOCKED COVER}} "bank $index is $planned and fixed ([$inst getOrient])"
    if {$bottom_row} {
      set spine_low [expr {min($spine_low, [lindex $box($index) 3])}]
    } else {
      set spine_high [expr {max($spine_high, [lindex $box($index) 1])}]
    }
  }
  for {set column 0} {$column < $bank_columns} {incr column} {
    set lower $box($column)
    set upper $box([expr {$column + $bank_columns}])
    expect {near([lindex $lower 0], [lindex $upper 0], 0.001) && [lindex $lower 3] < [lindex $upper 1]} "column $column: bank $column under bank [expr {$column + $bank_columns}]"
    if {$column > 0} {
      set gap [expr {[lindex $lower 0] - [lindex $box([expr {$column - 1}]) 2]}]
      expect {$gap > 0 && $gap <= 12.0} [format "channel west of column %d is %.2f um, 12 at most" $column $gap]
    }
  }
  set spine [expr {$spine_high - $spine_low}]
  expect {$spine >= 27.0 && $spine <= 33.0} [format "spine %.2f um between the rows" $spine]

  # every signal pin of a bank on the edge that faces the spine
  set astray 0
  dict for {index inst} $banks {
    lassign $box($index) x0 y0 x1 y1
    set edge [expr {$index < $bank_columns ? $y1 : $y0}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      lassign [box_microns [$iterm getBBox]] px0 py0 px1 py1
      if {!near($py0, $edge, 0.5) && !near($py1, $edge, 0.5)} {
        incr astray
      }
    }
  }
  expect {$astray == 0} "bank pins face the spine ($astray do not)"

  # top pins
  set central_left [lindex $box(1) 2]
  set central_right [lindex $box(2) 0]
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    lassign [box_microns [$bterm getBBox]] x0 y0 x1 y1
    if {[string match smp_* $name]} {
      set ok [expr {near($x0, $die_x0, 0.001) && $y0 >= $spine_low && $y1 <= $spine_high}]
    } elseif {[string match rpt_* $name]} {
      set ok [expr {near($x1, $die_x1, 0.001) && $y0 >= $spine_low && $y1 <= $spine_high}]
    } else {
      set ok [expr {near($y0, $die_y0, 0.001) && $x0 >= $central_left && $x1 <= $central_right}]
    }
    if {!$ok} {
      lappend misplaced $name
    }
  }
  expect {[llength $misplaced] == 0} "smp_ west and rpt_ east at the spine, the rest south at the central channel ([lrange $misplaced 0 4])"

  # reserve in the north-west corner: rows, room and spare flops
  set reserve ""
  foreach blockage [$block getBlockages] {
    lassign [box_microns [$blockage getBBox]] x0 y0 x1 y1
    if {near($x0, [lindex [box_microns [$block getCoreArea]] 0], 0.01) && near($y1, [lindex [box_microns [$block getCoreArea]] 3], 0.01)} {
      set reserve [list $x0 $y0 $x1 $y1]
    }
  }
  expect {$reserve ne ""} "a reserve stands in the north-west corner"
  if {$reserve ne "" && $stage eq "placement"} {
    lassign $reserve rx0 ry0 rx1 ry1
    set rows 0
    foreach row [$block getRows] {
      lassign [box_microns [$row getBBox]] x0 y0 x1 y1
      if {$y0 >= $ry0 && $y1 <= $ry1 && $x0 < $rx1} {
        incr rows
      }
    }
    set cells 0
    set flops 0
    set area 0.0
    foreach inst [$block getInsts] {
      lassign [inst_center $inst] x y
      if {[microns $x] >= $rx0 && [microns $x] <= $rx1 && [microns $y] >= $ry0 && [microns $y] <= $ry1} {
        set master [$inst getMaster]
        if {[string match "TAPCELL*" [$master getName]]} {
          continue
        }
        incr cells
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[is_register $inst] && [clock_root $inst] eq $core_clock} {
          incr flops
        }
      }
    }
    set fill [expr {$area / max(1.0, ($rx1 - $rx0) * ($ry1 - $ry0))}]
    expect {$rows > 0 && $flops > 0 && $fill < 0.3} [format "reserve keeps %d rows, %d core_clk flops for a clock leaf, %.0f%% filled" $rows $flops [expr {100 * $fill}]]
  }

  if {$stage eq "placement"} {
    set utilization [expr {[placed_cell_area] / [row_area]}]
    expect {$utilization <= 0.70} [format "utilization %.1f%% of row area after placement, 70%% at most" [expr {100 * $utilization}]]
  }
  check_layers M7 M9
  check_supply_layers {M1 M2 M5 M6 M7 M8 M9}
  if {$stage eq "placement"} {
    check_taps
    check_top_chains $banks
  }
}

# Supply wires on the grid's own layers only
proc check_supply_layers {layers} {
  global block
  set stray {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {![$shape isVia] && $layer ne "NULL" && [$layer getName] ni $layers && max([$shape getDX], [$shape getDY]) > [dbu 1.0]} {
          dict incr stray [$layer getName]
        }
      }
    }
  }
  expect {[dict size $stray] == 0} "supply straps on [join $layers {, }] only, via landings aside ([dict keys $stray])"
}

# The bank's part of a chain: scan_in[b] into the bank's first chain, its
# scan_out[0] into its second, then the top's share out to scan_out[b]
proc check_top_chains {banks} {
  global block core_clock fabric_clock scan_enable_port
  set bank_lengths {}
  if {[info exists ::env(BANK_SCAN)]} {
    set stream [open $::env(BANK_SCAN)]
    while {[gets $stream line] >= 0} {
      lappend bank_lengths [lindex $line 1]
    }
    close $stream
  }
  set bank_length [tcl::mathop::+ {*}$bank_lengths]
  set on_chain {}
  set lengths {}
  for {set chain 0} {$chain < 10} {incr chain} {
    set entry [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set own 0
    if {$chain < 8} {
      set bank [dict get $banks $chain]
      set into [reaches_pin $entry [$bank findITerm "scan_in\[0\]"]]
      set link [[$bank findITerm "scan_out\[0\]"] getNet]
      set through [expr {$link ne "NULL" && [reaches_pin $link [$bank findITerm "scan_in\[1\]"]]}]
      expect {$into && $through} "chain $chain enters bank $chain and passes both its chains"
      set entry [[$bank findITerm "scan_out\[1\]"] getNet]
      set own $bank_length
    }
    lassign [trace_chain $entry] run ports branches
    set clocks {}
    foreach flop $run {
      dict set on_chain [$flop getName] 1
      dict set clocks [clock_root $flop] 1
    }
    set expected [expr {$chain == 9 ? $fabric_clock : $core_clock}]
    expect {[lsearch -exact $ports "scan_out\[$chain\]"] >= 0} "chain $chain ends on scan_out\[$chain\] ([llength $run] flops of the top, ends on {$ports})"
    expect {[dict size $clocks] <= 1 && ([dict size $clocks] == 0 || [dict exists $clocks $expected])} "chain $chain runs on $expected alone ([dict keys $clocks])"
    check_synchronizers_in_chain $chain $run
    lappend lengths [expr {$own + [llength $run]}]
  }
  set missing 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $on_chain [$inst getName]]} {
      incr missing
    }
  }
  expect {$missing == 0} "every scan flop is on a chain ($missing are not)"
  set core_lengths [lrange $lengths 0 8]
  set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
  expect {[llength $bank_lengths] > 0 && $spread <= 0.01 * [tcl::mathfunc::max {*}$core_lengths] + 2} "core_clk chains balanced ($core_lengths), hclk chain [lindex $lengths 9]"
  check_scan_enable_tree
}

# A synchronizer's first stage is followed by its own second stage, and ends no chain
proc check_synchronizers_in_chain {chain run} {
  set clock_of {}
  foreach flop $run {
    dict set clock_of [$flop getName] [clock_root $flop]
  }
  set faults 0
  for {set index 0} {$index < [llength $run]} {incr index} {
    set flop [lindex $run $index]
    set source [source_register [[$flop findITerm D] getNet]]
    if {$source eq "NULL" || [clock_root $source] eq [dict get $clock_of [$flop getName]]} {
      continue
    }
    set seconds [sink_registers [[$flop findITerm QN] getNet]]
    set next [lindex $run [expr {$index + 1}]]
    if {$next eq "" || [lsearch -exact $seconds $next] < 0} {
      incr faults
    }
  }
  expect {$faults == 0} "chain $chain keeps each synchronizer's stages together and ends on none ($faults faults)"
}

# Nothing above the level's top layers, and the router held to its own
proc check_layers {signal_top supply_top} {
  global block
  set top [layer_number $signal_top]
  set supply [layer_number $supply_top]
  expect {[$block getMaxRoutingLayer] <= $top} "routing held to $signal_top and below (max level [$block getMaxRoutingLayer])"
  set above 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply} {
          incr above
        }
      }
    }
  }
  expect {$above == 0} "no supply wire above $supply_top ($above are)"
}

# The tap rule: every cell within 30 um of a tap in its own row
proc check_taps {} {
  global block
  set taps {}
  foreach inst [$block getInsts] {
    if {[string match "TAPCELL*" [[$inst getMaster] getName]]} {
      lassign [inst_center $inst] x y
      dict lappend taps [[$inst getBBox] yMin] $x
    }
  }
  set far 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match "TAPCELL*" [$master getName]]} {
      continue
    }
    lassign [inst_center $inst] x y
    set row [[$inst getBBox] yMin]
    set best 1e12
    if {[dict exists $taps $row]} {
      foreach tap [dict get $taps $row] {
        set best [expr {min($best, abs($tap - $x))}]
      }
    }
    if {[microns $best] > 30.0} {
      incr far
    }
  }
  expect {$far == 0} "every cell within 30 um of a tap in its row ($far are not)"
}

proc check_bank_chains {} {
  global block scan_chains scan_enable_port scan_enable_fanout
  set on_chain {}
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set entry [[$block findBTerm "scan_in\[$chain\]"] getNet]
    lassign [trace_chain $entry] run ports branches
    set clocks {}
    foreach flop $run {
      dict set on_chain [$flop getName] 1
      dict set clocks [clock_root $flop] 1
    }
    lappend lengths [llength $run]
    expect {[lsearch -exact $ports "scan_out\[$chain\]"] >= 0} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ([llength $run] flops, ends on {$ports})"
    expect {[dict size $clocks] == 1} "chain $chain has one clock ([dict keys $clocks])"
    check_synchronizers_in_chain $chain $run
  }
  set missing 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $on_chain [$inst getName]]} {
      incr missing
    }
  }
  expect {$missing == 0} "every scan flop is on a chain ($missing are not)"
  expect {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 2} "chain lengths balanced ($lengths)"
  check_scan_enable_tree
}

proc check_scan_enable_tree {} {
  global block scan_enable_port scan_enable_fanout
  set widest 0
  set nets [list [[$block findBTerm $scan_enable_port] getNet]]
  set levels 0
  while {[llength $nets] && $levels < 16} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
          set inst [$iterm getInst]
          if {![[$inst getMaster] isBlock] && [is_repeater [$inst getMaster]]} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend next [$out getNet]
              }
            }
          }
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr levels
  }
  expect {$widest <= $scan_enable_fanout + 1} "scan_en is a buffer tree, $widest loads at most on a net"
}

read_db $database
set block [ord::get_db_block]
set die [box_microns [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set placed [expr {[llength [$block getInsts]] > 0 && [[lindex [$block getInsts] 0] isPlaced]}]
set stage [expr {[string match "*1_floorplan*" $database] ? "floorplan" : "placement"}]
puts "checking $database ($stage) against the $level targets"

check_$level

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] targets missed in $database"
  exit 1
}
puts "check_floorplan: every target met in $database"
