# Clock arrivals at every sink, on extracted or estimated wires

source $::env(FLOW_DIR)/stages.tcl
load_stage $::env(DATABASE)
read_constraints

set clocks {core_clk io_clk ring_clk}
# Opened to append, because report_clock_latency appends to the same file
close [open $::env(ARRIVALS) w]
set output [open $::env(ARRIVALS) a]

# Wires
switch $::env(PARASITICS) {
  spef {
    read_spef -corner slow $::env(SLOW_SPEF)
    read_spef -corner fast $::env(FAST_SPEF)
    puts $output "parasitics spef extracted"
  }
  placement {
    estimate_parasitics -placement
    puts $output "parasitics placement estimated"
  }
  global_routing {
    # The database's route guides give the router its routes back after
    # read_db. Where there are none, the design is routed again here with
    # the layers and capacity of the global route stage.
    if {[grt::have_routes]} {
      puts $output "parasitics global_routing database"
    } else {
      set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
      set_global_routing_layer_adjustment Metal2 0.65
      set_global_routing_layer_adjustment Metal3 0.5
      set_global_routing_layer_adjustment Metal4 0.15
      set_global_routing_layer_adjustment Metal5 0.15
      pin_access
      global_route -congestion_iterations 10 -allow_congestion
      puts $output "parasitics global_routing routed"
    }
    estimate_parasitics -global_routing
  }
  default {
    error "unknown parasitics '$::env(PARASITICS)'"
  }
}
report_worst_slack -max

# Worst arrival of one edge at a pin, late at slow and early at fast. The
# edge is asked for by name because vertex_worst_arrival_path can return
# the other one. The path's tag names the scene, the clock and the clock
# edge.
proc edge_arrival {pin edge min_max} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $min_max]
  if {$path eq "NULL" || $path eq ""} {
    return {none - - -}
  }
  set tag [$path tag]
  if {![regexp {^\S+ (\S+) \^(?:max|min) (\S+) ([\^v]) \(clock prop\)} $tag -> scene clock edge]} {
    return [list unparsed - - -]
  }
  set edge [expr {$edge eq "^" ? "rise" : "fall"}]
  return [list [format %.6e [$path arrival]] $scene $clock $edge]
}

proc rise_arrival {pin min_max} {
  return [edge_arrival $pin rise $min_max]
}

# Clock path of a sink, from its clock pin back to the pad through the
# drivers of each net. Returns the clock port, the useful skew cells on the
# way, the input pin of the one nearest the pad and the edge at that pin
# for a rising edge at the sink, or "untraced" and the reason.
proc clock_path {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set inverted 0
  set skew_cells 0
  set skew_pin -
  set skew_edge -
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list untraced "no net at [$iterm getName]"]
    }
    set drivers {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        lappend drivers $candidate
      }
    }
    if {[llength $drivers] != 1} {
      return [list untraced "[llength $drivers] drivers on [$net getName]"]
    }
    set inst [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]

    if {[string match sg13g2_IOPad* $master]} {
      set pad_net [[$inst findITerm pad] getNet]
      set ports [expr {$pad_net eq "NULL" ? {} : [$pad_net getBTerms]}]
      if {[llength $ports] != 1} {
        return [list untraced "pad [$inst getName] reaches [llength $ports] ports"]
      }
      return [list [[lindex $ports 0] getName] $skew_cells $skew_pin $skew_edge]
    }

    if {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
      set input A
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set input CLK
    } else {
      return [list untraced "$master [$inst getName] on the clock path"]
    }
    set iterm [$inst findITerm $input]
    if {[string match useful_skew* [$inst getName]]} {
      incr skew_cells
      set skew_pin [$inst getName]/$input
      set skew_edge [expr {$inverted ? "fall" : "rise"}]
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    }
  }
  return [list untraced "no pad within 200 cells"]
}

# Sinks by clock: register and latch clock pins, then any SRAM clock pin
# that all_registers has not listed
set sinks {}
set listed {}
foreach clock $clocks {
  foreach pin [all_registers -clock_pins -clock $clock] {
    lappend sinks $pin $clock
    dict set listed [get_full_name $pin] 1
  }
}
foreach pin [get_pins -hierarchical -quiet {*/A_CLK */B_CLK}] {
  if {[string match RM_IHPSG13_* [get_name [[$pin instance] cell]]] && ![dict exists $listed [get_full_name $pin]]} {
    lappend sinks $pin -
  }
}

# Latest sink of a clock at slow, of all its sinks or only of those with
# (delayed) or without (tree) a useful skew cell on their path
proc latest_sink {sinks clock which} {
  set latest ""
  set latest_arrival 0.0
  foreach {pin listed} $sinks {
    if {$listed ne $clock} {
      continue
    }
    if {$which ne "all"} {
      set skew_cells [lindex [clock_path $pin] 1]
      if {![string is integer -strict $skew_cells] || ($which eq "tree") != ($skew_cells == 0)} {
        continue
      }
    }
    set arrival [lindex [rise_arrival $pin max] 0]
    if {[string is double -strict $arrival] && ($latest eq "" || $arrival > $latest_arrival)} {
      set latest $pin
      set latest_arrival $arrival
    }
  }
  return [list $latest $latest_arrival]
}

# Self-test: delay cells in front of the latest sink of each plant
if {$::env(PLANTS) ne ""} {
  set plants {}
  foreach {clock which cells} $::env(PLANTS) {
    lassign [latest_sink $sinks $clock $which] latest latest_arrival
    if {$latest ne ""} {
      lappend plants $clock $which $cells $latest $latest_arrival
    }
  }
  set planted 0
  foreach {clock which cells latest latest_arrival} $plants {
    set load $latest
    for {set index 0} {$index < $cells} {incr index} {
      incr planted
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $load -buffer_name clock_tree_plant_$planted
      foreach pin [get_pins -of_objects [get_nets -of_objects $load]] {
        if {[$pin is_driver]} {
          set load [get_pins [get_full_name [$pin instance]]/A]
        }
      }
    }
  }
  report_worst_slack -max
  foreach {clock which cells latest latest_arrival} $plants {
    puts $output [format "plant %s %s %d %.6e %s %s" $clock $which $cells $latest_arrival \
      [lindex [rise_arrival $latest max] 0] [get_full_name $latest]]
  }
}

# Arrivals at the sinks, and at the first useful skew cell of each
# delayed sink
set skew_pins {}
foreach {pin clock} $sinks {
  set name [get_full_name $pin]
  set path [clock_path $pin]
  if {[lindex $path 0] eq "untraced"} {
    puts $output "untraced $name [lindex $path 1]"
  } else {
    lassign $path port skew_cells skew_pin skew_edge
    puts $output "path $port $skew_cells $skew_pin $name"
    if {$skew_pin ne "-"} {
      dict set skew_pins $skew_pin $skew_edge
    }
  }
  foreach {corner min_max} {slow max fast min} {
    puts $output "arrival $corner $clock [rise_arrival $pin $min_max] $name"
  }
}
dict for {skew_pin skew_edge} $skew_pins {
  foreach {corner min_max} {slow max fast min} {
    puts $output "skew_start $corner $skew_edge [edge_arrival [get_pins $skew_pin] $skew_edge $min_max] $skew_pin"
  }
}

# STA's own summary, for a cross-check of the extremes
foreach clock $clocks {
  foreach scene {slow fast} {
    puts $output "latency $clock $scene"
    flush $output
    report_clock_latency -clock $clock -scenes $scene -digits 4 >> $::env(ARRIVALS)
  }
}
puts $output "done"
close $output
