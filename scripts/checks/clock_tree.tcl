# Clock arrivals at every sink of a routed database, slow and fast corners

source $::env(FLOW_DIR)/stages.tcl
load_stage $::env(DATABASE)
read_constraints
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)
report_worst_slack -max

set clocks {core_clk io_clk ring_clk}
# Opened to append, because report_clock_latency appends to the same file
close [open $::env(ARRIVALS) w]
set output [open $::env(ARRIVALS) a]

# Worst rising arrival at a pin, late at slow and early at fast. The rise is
# asked for by name because vertex_worst_arrival_path can return the falling
# edge. The path's tag names the scene, the clock and the clock edge.
proc rise_arrival {pin min_max} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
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

# Self-test: delay cells in front of the clock's latest sink
if {$::env(PLANT_CLOCK) ne ""} {
  set latest ""
  set latest_arrival 0.0
  foreach {pin clock} $sinks {
    if {$clock eq $::env(PLANT_CLOCK)} {
      set arrival [lindex [rise_arrival $pin max] 0]
      if {[string is double -strict $arrival] && ($latest eq "" || $arrival > $latest_arrival)} {
        set latest $pin
        set latest_arrival $arrival
      }
    }
  }
  if {$latest ne ""} {
    set load $latest
    for {set index 0} {$index < $::env(PLANT_CELLS)} {incr index} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $load -buffer_name clock_tree_plant
      foreach pin [get_pins -of_objects [get_nets -of_objects $load]] {
        if {[$pin is_driver]} {
          set load [get_pins [get_full_name [$pin instance]]/A]
        }
      }
    }
    report_worst_slack -max
    puts $output [format "plant %s %d %.6e %s %s" $::env(PLANT_CLOCK) $::env(PLANT_CELLS) $latest_arrival \
      [lindex [rise_arrival $latest max] 0] [get_full_name $latest]]
  }
}

foreach {pin clock} $sinks {
  foreach {corner min_max} {slow max fast min} {
    puts $output "arrival $corner $clock [rise_arrival $pin $min_max] [get_full_name $pin]"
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
