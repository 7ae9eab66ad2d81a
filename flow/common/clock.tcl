# Clock tree helpers: arrivals, tree walks, memory clock pins, trunk rule

# Rise arrival at a clock pin in one corner, midway between early and late
proc clock_pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  foreach line [split $text "\n"] {
    if {[regexp {\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

proc iterm_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_gate {inst} {
  return [string match "ICG*" [[$inst getMaster] getName]]
}

# Nets of a clock tree from its root net, through buffers and inverters but
# not through clock gates: {net depth} pairs, the root at depth 0
proc tree_nets {root} {
  set found [list $root 0]
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net depth]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || ![is_repeater [$inst getMaster]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found [$out getNet] [expr {$depth + 1}]
          lappend queue [$out getNet] [expr {$depth + 1}]
        }
      }
    }
  }
  return $found
}

# Clock pins of the registers whose data a macro reads or writes, through
# buffers and inverters on the way in. Side "in" gives only the registers
# that launch into the macro, "out" only those that capture its outputs.
proc macro_interface_clock_pins {macro {side both}} {
  set pins {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {$side eq "in"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [is_register [$load getInst]]} {
          dict set pins [[$load getInst] getName]/CLK 1
        }
      }
      continue
    }
    if {$side eq "out"} {
      continue
    }
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver [driver_iterm $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[is_register $inst]} {
        dict set pins [$inst getName]/CLK 1
        break
      }
      if {[[$inst getMaster] isBlock] || ![is_repeater [$inst getMaster]]} {
        break
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
    }
  }
  return [dict keys $pins]
}

# The pin that feeds a macro's clock: the clock input of the gate that
# drives the macro's clock pin, or the pin itself where no gate does
proc macro_clock_feed {macro pin_name} {
  set pin [$macro findITerm $pin_name]
  set driver [driver_iterm [$pin getNet]]
  if {$driver ne "NULL" && [is_clock_gate [$driver getInst]]} {
    return [[$driver getInst] findITerm CLK]
  }
  return $pin
}

# Takes the memories' clock feeds off their nets: {instance net} pairs.
# Where a gate drives a memory's clock, its clock input is taken off and
# the gate stays between the tree and the macro.
proc detach_macro_clocks {masters pin_name} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set feed [macro_clock_feed $inst $pin_name]
    lappend detached [$inst getName] [[$feed getNet] getName]
    $feed disconnect
  }
  return $detached
}

# Hangs one macro clock pin on the tree, a given time ahead of its interface
# registers. Where a gate drives the pin, the gate itself is placed by the
# pin and fed from an ungated tree net, in the size whose arrival brings the
# pin closest to that time; an ungated pin gets a buffer of its own the same
# way. Each try is timed in the slow corner, and the next pair is picked
# with the delays measured so far.
proc hang_macro_clock {macro pin_name root lead masters gate_masters radius tolerance {corner slow}} {
  set block [ord::get_db_block]
  set macro_pin [$macro findITerm $pin_name]
  lassign [iterm_location $macro_pin] pin_x pin_y

  set registers [macro_interface_clock_pins $macro]
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + [clock_pin_arrival $pin $corner]}]
  }
  set target [expr {$sum / [llength $registers] - $lead}]

  # ungated tree nets near the pin, with the arrival at their buffer inputs
  set candidates {}
  foreach {net depth} [tree_nets $root] {
    set arrivals {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [is_repeater [[$load getInst] getMaster]]} {
        lassign [iterm_location $load] x y
        if {hypot($x - $pin_x, $y - $pin_y) <= [dbu $radius]} {
          lappend arrivals [clock_pin_arrival [iterm_pin_name $load] $corner]
        }
      }
    }
    if {[llength $arrivals]} {
      lappend candidates [list $net [tcl::mathfunc::min {*}$arrivals]]
    }
  }
  if {![llength $candidates]} {
    error "clock: no ungated tree net within $radius um of [$macro getName]/$pin_name"
  }

  set feed [macro_clock_feed $macro $pin_name]
  if {$feed ne $macro_pin} {
    set buffer [$feed getInst]
    set name [$buffer getName]
    set input_name [[$feed getMTerm] getName]
    set masters $gate_masters
  } else {
    set name [string map {. _ / _ \[ _ \] _} [$macro getName]]_clock
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters 0]] $name]
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    $macro_pin connect $branch
    set input_name A
  }
  # The cell switches every cycle, so it stands in the full rows past the
  # macro's corner rather than in a pin channel, whose short rows are fed
  # from one side only and would take its current as a drop
  set site_height [dbu 0.27]
  set box [$macro getBBox]
  set above [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2}]
  set y [expr {$above ? [$box yMax] + [dbu 2.5] : [$box yMin] - [dbu 2.5]}]
  $buffer setLocation $pin_x [expr {($y / $site_height) * $site_height}]
  $buffer setPlacementStatus PLACED

  set delays {}
  set guess 20.0
  set tried {}
  set best ""

  # On a second pass the feed is on a tree net already, and that choice
  # stands unless a try comes closer
  set current [[$buffer findITerm $input_name] getNet]
  if {$current ne "NULL"} {
    set best [list $current [[$buffer getMaster] getName] [clock_pin_arrival [iterm_pin_name $macro_pin] $corner]]
    lappend tried [list [$current getName] [[$buffer getMaster] getName]]
    if {abs([lindex $best 2] - $target) <= $tolerance} {
      set candidates {}
    }
  }
  for {set try 0} {$try < 10} {incr try} {
    set choice ""
    set error 1e9
    foreach candidate $candidates {
      lassign $candidate net arrival
      foreach master $masters {
        if {[list [$net getName] $master] in $tried} {
          continue
        }
        set delay [expr {[dict exists $delays $master] ? [dict get $delays $master] : $guess}]
        set miss [expr {abs($arrival + $delay - $target)}]
        if {$miss < $error} {
          set error $miss
          set choice [list $net $arrival $master]
        }
      }
    }
    if {$choice eq ""} {
      break
    }
    lassign $choice net arrival master
    lappend tried [list [$net getName] $master]
    attach_buffer $buffer $net $master $input_name
    set reached [clock_pin_arrival [iterm_pin_name $macro_pin] $corner]
    dict set delays $master [expr {$reached - $arrival}]
    set guess [expr {$reached - $arrival}]
    if {$best eq "" || abs($reached - $target) < abs([lindex $best 2] - $target)} {
      set best [list $net $master $reached]
    }
    if {abs($reached - $target) <= $tolerance} {
      break
    }
  }
  lassign $best net master reached
  attach_buffer $buffer $net $master $input_name
  puts [format "clock: %s/%s on %s through %s (%s), %.1f ps against %.1f ps for its %d interface registers (%.1f ahead)" \
    [$macro getName] $pin_name [$net getName] $name $master $reached [expr {$target + $lead}] [llength $registers] \
    [expr {$target + $lead - $reached}]]
  return $buffer
}

proc attach_buffer {buffer net master_name input_name} {
  if {[[$buffer getMaster] getName] ne $master_name} {
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
  }
  set input [$buffer findITerm $input_name]
  if {[$input getNet] ne $net} {
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $net
  }
  estimate_parasitics -placement
}

# Trunk: the root net and the nets of the first levels of buffers
proc trunk_nets {root levels} {
  set nets {}
  foreach {net depth} [tree_nets $root] {
    if {$depth < $levels} {
      lappend nets $net
    }
  }
  return $nets
}

# Share of SLVT among the cells that carry logic: no taps, fill or decap
proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr total
    if {[string match "*_SL" $name]} {
      incr slvt
    }
  }
  return [list $slvt $total]
}

# Whether a clock net reaches its sinks through buffers of a built tree
proc has_clock_tree {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && [is_repeater [$inst getMaster]]} {
      return 1
    }
  }
  return 0
}

proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}
