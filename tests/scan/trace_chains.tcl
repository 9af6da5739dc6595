# Scan chains of a database, traced from each scan_in pad, and its netlist

read_db $::env(DATABASE)
set block [ord::get_db_block]
set chain_count 4

proc pad_iterm {block port pin} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [$inst findITerm $pin]
    }
  }
  return ""
}

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]}]
}

# Input pins that a net reaches, through buffers that repair may have added
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set out_net [[$inst findITerm X] getNet]
      if {$out_net ne "NULL"} {
        lappend found {*}[sinks $out_net]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# Scan successors: a scan flop's SCD, a lockup latch's D or a scan_out pad
proc scan_successors {net out_iterm} {
  set found {}
  foreach iterm [sinks $net] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$iterm eq $out_iterm
        || ([string match sg13g2_sdf* $master] && $pin eq "SCD")
        || ($master eq "sg13g2_dllrq_1" && $pin eq "D")} {
      lappend found $iterm
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set report [open $::env(CHAINS) w]
puts $report "scan_flops $scan_flops"
set members {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_iterm [pad_iterm $block "scan_in\[$chain\]" p2c]
  set out_iterm [pad_iterm $block "scan_out\[$chain\]" c2p]
  if {$in_iterm eq "" || $out_iterm eq "" || [$in_iterm getNet] eq "NULL"} {
    puts $report "chain $chain missing"
    lappend members {}
    continue
  }
  set net [$in_iterm getNet]
  set flops {}
  set latches 0
  set state open
  while {$state eq "open"} {
    set next [scan_successors $net $out_iterm]
    if {[llength $next] != 1} {
      set state "broken after [llength $flops] flops ([llength $next] successors)"
      break
    }
    set iterm [lindex $next 0]
    if {$iterm eq $out_iterm} {
      set state closed
      break
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
      incr latches
    } else {
      if {[llength $flops] > $scan_flops} {
        set state "loops"
        break
      }
      lappend flops $inst
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set state "broken at [$inst getName]"
    }
  }
  if {$state eq "closed" && [llength $flops] == 0} {
    puts $report "chain $chain holds no flop"
  } elseif {$state eq "closed"} {
    puts $report "chain $chain length [llength $flops] latches $latches last [[lindex $flops end] getName]"
  } else {
    puts $report "chain $chain $state"
  }
  lappend members $flops
}
close $report

# Self-test: the middle flop of one chain is cut out after the trace, so the
# netlist holds a chain one flop shorter than the trace reports
if {[info exists ::env(BYPASS_CHAIN)] && $::env(BYPASS_CHAIN) ne ""} {
  set flops [lindex $members $::env(BYPASS_CHAIN)]
  set victim [lindex $flops [expr {[llength $flops] / 2}]]
  set follower [lindex $flops [expr {[llength $flops] / 2 + 1}]]
  set scan_net [[$victim findITerm SCD] getNet]
  set follower_scd [$follower findITerm SCD]
  $follower_scd disconnect
  $follower_scd connect $scan_net
  puts "self-test: [$victim getName] cut out of chain $::env(BYPASS_CHAIN)"
}

write_verilog $::env(NETLIST)
