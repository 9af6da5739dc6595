# Clock trees of core_clk, io_clk and ring_clk, then setup and hold repair
# with the trees in place. Runs in build/flow.

set flow_dir $::env(FLOW_DIR)
set work $::env(WORK_HOME)
source $flow_dir/stages.tcl

load_stage $work/3_place.odb
read_sdc $flow_dir/coot_trx_func.sdc
set report $work/4_cts_timing.rpt
close [open $report w]

set block [ord::get_db_block]

# SRAM clock pins off the clock nets
# The tree builder would give the SRAMs a macro tree of their own and clock
# them well ahead of their registers. Their clock pins are taken off the
# nets here and hung on the nearest leaf of the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend sram_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off their nets: [expr {[llength $sram_clocks] / 2}]"

# core_clk trunk and H-tree
source $flow_dir/clock_trunk.tcl

# Trees below the taps
# The kit's fanout limit of 8 binds the tree too, so leaf clusters take at
# most 8 sinks. Only the taps, the gated nets and the other two clocks' pad
# nets are handed to the builder, which would otherwise buffer the trunk
# again. The names go as one string: a Tcl list braces the gated nets'
# escaped brackets, and the builder then finds none of them (CTS-0056). No
# non-default rule, because repair_timing after the tree can stop
# on one (ODB-0445), and no dummy loads, because the builder stops on the
# kit's inverter for them (CTS-0118). Leaf buffers are sg13g2_buf_4, since
# a leaf drives at most 8 clock pins within 60 um.
set builder_nets $clock_tap_nets
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    lappend builder_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach port {io_clk ring_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      lappend builder_nets [[[[$iterm getInst] findITerm p2c] getNet] getName]
    }
  }
}
clock_tree_synthesis -clk_nets [join $builder_nets " "] -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 100 -repair_clock_nets -apply_ndr none \
  -dont_use_dummy_load -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_buffer sg13g2_buf_4

# SRAM clock pins onto the register tree
# Each pin joins the nearest net below its own clock net that already
# clocks registers and drives fewer than 8 pins, so the SRAM is clocked at
# the depth of its registers. A pin whose net clocks no register (an SRAM
# behind a clock gate of its own) goes back on that net.
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set loads 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[regexp {^sg13g2_(s?df|dl)} $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net $loads
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

foreach {iterm root} $sram_clocks {
  set pin_box [$iterm getBBox]
  set x0 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y0 [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach {net loads} [tree_leaves $root] {
    if {$loads >= 8} {
      continue
    }
    set location [net_driver_location $net]
    if {$location eq ""} {
      continue
    }
    lassign $location x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$best eq ""} {
    set best $root
    set best_distance 0
  }
  $iterm connect $best
  puts [format "%s on %s, %.0f um from its driver" $name [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Clock nets over the fanout limit
# With buffers 300 um apart the builder drives ring_clk's 33 cluster
# buffers straight from its root, since they all lie within that distance.
# Such a net's loads are split by position into groups of 8, each behind a
# buffer of its own, so that every load gains the same one stage.
set split 0
foreach {port net} [clock_tree_nets $block] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y name
      lappend pins [get_pins $name]
      incr sum_x $x
      incr sum_y $y
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double($sum_x) / [llength $group] / $dbu}] [expr {double($sum_y) / [llength $group] / $dbu}]]
    incr split
    insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell sg13g2_buf_16 -location $location \
      -buffer_name clock_split_$split -net_name clock_split_net_$split
  }
}
puts "clock fanout buffers: $split"

# Legalise the tree buffers
estimate_parasitics -placement
detailed_placement
check_placement -verbose

# Tree as built
read_constraints
estimate_parasitics -placement
report_stage "clock tree" $report

# Balancing by delay
# Each pass fills a growing share of every branch's lead, because a chain's
# delay depends on what its last buffer drives and an overshoot can't be
# taken back. In trials on the eighth run's placement the core_clk sinks went
# from 2.81 to 4.05 ns at slow to 3.96 to 4.17 ns for all but 1%.
source $flow_dir/clock_balance.tcl
#
# ring_clk is balanced to core_clk's latest sink, not to its own. In shift
# mode the clock pads run in phase, and with ring_clk's registers 2.7 ns
# ahead of core_clk's (1.54 against 4.29 ns in the nineteenth run) the ring
# node's requests into the register file needed that much hold delay, which
# the same paths' functional bound of 8.5 ns could not spare. The ring's
# ports allow far more latency than that (100 ns period).
foreach fraction {0.6 0.7 0.8 0.9} {
  set core_latest [balance_clock core_clk $fraction 0.15 sg13g2_buf_2]
  balance_clock io_clk $fraction 0.15 sg13g2_buf_2
  balance_clock ring_clk $fraction 0.15 sg13g2_buf_2 $core_latest
  detailed_placement
  estimate_parasitics -placement
}
report_stage "balanced tree" $report

# Setup repair
# On the eighth run setup read 1.19 ns worse at global route than here, and
# 0.77 ns of that was skew between the worst path's launch and capture,
# which the balancing now takes out. The margin of 0.3 ns covers the rest of
# the gap between the placement's wire estimates and the global route.
repair_timing -setup -setup_margin 0.3 -max_passes 3 -skip_last_gasp
detailed_placement
estimate_parasitics -placement
report_stage "setup repair" $report

# Hold repair at the fast corner, with the slow corner watched
# Scan shift paths are repaired too: scan_en is freed from its functional
# case analysis here, so that the shift mode's short paths get buffers. The
# hold buffers are bounded to 5% of the cells, and no setup is given up for
# them, since the global route and the ECO repair hold again. repair_timing
# stops at the paths from the input pads (-1.21 ns at scan_in, with 1% of the
# cells added), and hold_delays takes those on. ring_in and ring_sync need
# the most since ring_clk is delayed to core_clk's latency.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5 -max_passes 10
hold_delays 12 0 placement -from [all_inputs]

# Hold at the SRAM inputs
# An SRAM's clock pin hangs on the nearest leaf, which may be reached later
# than its writer's, and the macro asks for up to 0.38 ns of hold. In the
# fourth routed run repair_timing left 136 such endpoints at up to -0.34 ns.
# Routed, these pins lost up to 0.3 ns of hold against the placement's
# estimate (-0.30 ns at fast in the seventh routed run), so they are
# repaired here to 0.35 ns of margin.
hold_delays 4 0.35 placement -to [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"]
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# Supplies of the new cells
global_connect

estimate_parasitics -placement
report_stage "hold repair" $report
report_design_area

check_reserved_corner
write_db $work/4_cts_func.odb
