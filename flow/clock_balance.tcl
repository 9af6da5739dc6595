# Clock tree balancing by delay, sourced by cts.tcl
#
# The tree builder balances its branches by level. Its gated branches come
# out up to 1.5 ns ahead of the free ones, and long top-level wires make
# whole regions late. We walk each clock's tree from its pad, find for every
# branch how much earlier than the clock's latest sink its earliest sink is
# clocked, and put that difference in front of the branch as a chain of
# buffers, as high in the tree as it can go. A clock can be given a later
# target than its own latest sink, and its whole tree is then delayed to it.

# Slow-corner arrival of a pin's rising clock edge, in ns
proc clock_pin_arrival {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

# Tree below a clock pad: for each net, the cells of the tree that it drives
# and the sinks that it clocks
proc clock_tree_of {root} {
  set children [dict create]
  set sinks [dict create]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set children $net {}
    dict set sinks $net {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            dict lappend children $net [list $name [$output getNet] $inst]
            lappend queue [$output getNet]
          }
        }
      } else {
        dict lappend sinks $net $name
      }
    }
  }
  return [list $children $sinks]
}

# Earliest lead over the clock's latest sink of every branch, bottom up
proc clock_branch_lead {net children sinks arrivals latest leads_name} {
  upvar $leads_name leads
  set lead ""
  foreach name [dict get $sinks $net] {
    if {[dict exists $arrivals $name]} {
      set value [expr {$latest - [dict get $arrivals $name]}]
      if {$lead eq "" || $value < $lead} {
        set lead $value
      }
    }
  }
  foreach child [dict get $children $net] {
    set value [clock_branch_lead [lindex $child 1] $children $sinks $arrivals $latest leads]
    if {$value ne "" && ($lead eq "" || $value < $lead)} {
      set lead $value
    }
  }
  dict set leads $net $lead
  return $lead
}

# Delay in front of each branch, top down
proc clock_branch_delay {net children sinks leads given fraction step buffer count_name} {
  upvar $count_name count
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # SRAM clock pins share leaf nets with registers, so each gets its own chain
  foreach name [dict get $sinks $net] {
    if {![dict exists $leads $name]} {
      continue
    }
    set stages [expr {max(0, int(floor(($fraction * [dict get $leads $name] - $given) / $step + 0.5)))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr count
      insert_buffer -load_pins [get_pins $name] -buffer_cell $buffer -buffer_name clock_balance_$count \
        -net_name clock_balance_net_$count
    }
  }

  foreach child [dict get $children $net] {
    lassign $child pin output inst
    set lead [dict get $leads $output]
    if {$lead eq ""} {
      continue
    }
    set stages [expr {max(0, int(floor(($fraction * $lead - $given) / $step + 0.5)))}]
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      incr count
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $buffer \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_balance_$count -net_name clock_balance_net_$count
    }
    clock_branch_delay $output $children $sinks $leads [expr {$given + $stages * $step}] $fraction $step $buffer count
  }
}

# One balancing pass over the tree of a clock pad. Returns the latest
# arrival that the pass balanced to.
proc balance_clock {port fraction step buffer {target ""}} {
  set block [ord::get_db_block]
  set root ""
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set root [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  sta::worst_slack -max
  lassign [clock_tree_of $root] children sinks
  set arrivals [dict create]
  set latest ""
  set earliest ""
  dict for {net names} $sinks {
    foreach name $names {
      set arrival [clock_pin_arrival $name]
      if {$arrival eq ""} {
        continue
      }
      dict set arrivals $name $arrival
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
  }
  if {$target ne "" && $target > $latest} {
    set latest $target
  }
  set leads [dict create]
  clock_branch_lead $root $children $sinks $arrivals $latest leads
  dict for {name arrival} $arrivals {
    if {[regexp {/[AB]_CLK$} $name]} {
      dict set leads $name [expr {$latest - $arrival}]
    }
  }
  set count_before [llength [get_cells -quiet clock_balance_*]]
  set count $count_before
  clock_branch_delay $root $children $sinks $leads 0.0 $fraction $step $buffer count
  puts [format "%s: %d sinks clocked %.3f to %.3f ns at slow, %d balancing buffers added" $port \
    [dict size $arrivals] $earliest $latest [expr {$count - $count_before}]]
  return $latest
}
