# Netlist of a stitched level, and the trace of its scan chains

foreach name {SCAN_DB SCAN_NETLIST SCAN_TRACE} {
  if {![info exists ::env($name)]} {
    puts "FAIL scan trace: $name is not set"
    exit 1
  }
}
if {![file exists $::env(SCAN_DB)]} {
  puts "FAIL scan trace: no database $::env(SCAN_DB)"
  exit 1
}

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
write_verilog $::env(SCAN_NETLIST)

# Chains of the hardened block inside, as this script traced them at the
# block's own level: index -> {length inversion}
set block_chains {}
if {[info exists ::env(SCAN_BLOCK_TRACE)] && $::env(SCAN_BLOCK_TRACE) ne ""} {
  set stream [open $::env(SCAN_BLOCK_TRACE)]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] chain length inversion
    dict set block_chains $chain [list $length $inversion]
  }
  close $stream
}

proc is_scan_flop {inst} {
  return [string match "SDFH*" [[$inst getMaster] getName]]
}

# 0 for a buffer, 1 for an inverter, -1 for any other cell
proc repeater_inversion {master} {
  set name [$master getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return 0
  }
  if {[regexp {^(CK)?INV} $name]} {
    return 1
  }
  return -1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Chain loads of a net, through repeaters: scan inputs of flops, scan_in
# pins of blocks and scan_out ports, each as {kind object inversion}
proc chain_loads {net} {
  set loads {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current inversion
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend loads [list port $bterm $inversion]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {[string match "scan_in*" $pin]} {
          lappend loads [list block $iterm $inversion]
        }
      } elseif {[is_scan_flop $inst]} {
        if {$pin eq "SI"} {
          lappend loads [list flop $iterm $inversion]
        }
      } else {
        set step [repeater_inversion $master]
        set next [output_net $inst]
        if {$step >= 0 && $next ne "NULL"} {
          lappend queue [list $next [expr {$inversion ^ $step}]]
        }
      }
    }
  }
  return $loads
}

proc port_index {name} {
  if {![regexp {\[(\d+)\]$} $name -> index]} {
    return -1
  }
  return $index
}

# Follows chain k; returns {length inversion} or an error message
proc trace_chain {chain} {
  global block block_chains on_chain
  set entry [$block findBTerm "scan_in\[$chain\]"]
  set net [$entry getNet]
  set length 0
  set inversion 0
  set limit [llength [$block getInsts]]
  for {set step 0} {$step <= $limit} {incr step} {
    if {$net eq "NULL"} {
      return "chain $chain ends unconnected after $length flops"
    }
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      return "chain $chain has [llength $loads] chain loads on net [$net getName] after $length flops"
    }
    lassign [lindex $loads 0] kind object step_inversion
    set inversion [expr {$inversion ^ $step_inversion}]
    switch -- $kind {
      port {
        if {[port_index [$object getName]] != $chain} {
          return "chain $chain leaves at [$object getName]"
        }
        return [list $length $inversion]
      }
      flop {
        set inst [$object getInst]
        if {[dict exists $on_chain [$inst getName]]} {
          return "chain $chain meets [$inst getName] a second time"
        }
        dict set on_chain [$inst getName] $chain
        incr length
        set inversion [expr {$inversion ^ 1}]
        set net [[$inst findITerm QN] getNet]
      }
      block {
        set inst [$object getInst]
        set index [port_index [[$object getMTerm] getName]]
        if {![dict exists $block_chains $index]} {
          return "chain $chain enters [$inst getName] at chain $index, which the block trace lacks"
        }
        lassign [dict get $block_chains $index] block_length block_inversion
        incr length $block_length
        set inversion [expr {$inversion ^ $block_inversion}]
        set exit [$inst findITerm "scan_out\[$index\]"]
        if {$exit eq "NULL"} {
          return "chain $chain: [$inst getName] has no scan_out\[$index\]"
        }
        set net [$exit getNet]
      }
    }
  }
  return "chain $chain does not end"
}

# Each chain is followed from scan_in[k] through repeaters, scan flops and
# the blocks' chains to scan_out[k]. The trace gets a line a chain: index,
# flops, and 1 where the chain inverts.
set chains {}
foreach bterm [$block getBTerms] {
  if {[string match "scan_in*" [$bterm getName]]} {
    lappend chains [port_index [$bterm getName]]
  }
}
set chains [lsort -integer $chains]

set on_chain {}
set failed 0
set stream [open $::env(SCAN_TRACE) w]
foreach chain $chains {
  set result [trace_chain $chain]
  if {[llength $result] == 2 && [string is integer [lindex $result 0]]} {
    lassign $result length inversion
    puts $stream "$chain\t$length\t$inversion"
    puts "scan trace: chain $chain $length flops, inversion $inversion"
  } else {
    puts "FAIL scan trace [$block getName]: $result"
    incr failed
  }
}
close $stream

# Every scan flop must sit on a chain, except spares whose scan input is tied
set spares 0
set off_chain 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [dict exists $on_chain [$inst getName]]} {
    continue
  }
  set source [[$inst findITerm SI] getNet]
  set tied 0
  if {$source ne "NULL"} {
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal] && [string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$tied} {
    incr spares
  } else {
    incr off_chain
    if {$off_chain <= 10} {
      puts "scan trace: [$inst getName] is on no chain"
    }
  }
}
puts "scan trace: [dict size $on_chain] scan flops on [llength $chains] chains, $spares spares with a tied scan input, $off_chain others off the chains"
if {$off_chain > 0} {
  puts "FAIL scan trace [$block getName]: $off_chain scan flops on no chain"
  incr failed
}
exit [expr {$failed > 0}]
