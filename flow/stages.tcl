# Loading and summary of the stages after placement

# Database with the slow and fast corners
proc load_stage {database} {
  set platform_dir $::env(PLATFORM_DIR)
  read_db $database
  define_corners slow fast
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach lib $::env(ADDITIONAL_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  source $platform_dir/setRC.tcl
  set ::wire_rc_corners {slow {-corner slow} fast {-corner fast}}
  source $::env(FLOW_DIR)/wire_rc.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

# Constraints with the built tree
# ::clock_tree_built is set for an SDC that counts port budgets from the
# tree's mean arrival. The functional SDC doesn't read it yet.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_DIR)/coot_trx_func.sdc
  set_propagated_clock [all_clocks]
}

# Nets of the clock trees, found from the clock pads through buffers,
# inverters and clock gates
proc clock_tree_nets {block} {
  set roots {}
  foreach port {core_clk io_clk ring_clk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend roots $port [[$inst findITerm p2c] getNet]
      }
    }
  }
  set result {}
  foreach {port root} $roots {
    set queue [list $root]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      lappend result $port $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $result
}

proc report_stage {stage report} {
  set block [ord::get_db_block]
  set lines {}
  lappend lines [format "%s: setup slow wns %.3f ns, tns %.1f ns; hold fast wns %.3f ns, tns %.3f ns" $stage \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
    [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]

  # Tree size and fanout by clock
  set stats [dict create]
  foreach {port net} [clock_tree_nets $block] {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    dict lappend stats $port $loads
  }
  dict for {port fanouts} $stats {
    lappend lines [format "  %-8s %5d nets, fanout at most %d" $port [llength $fanouts] [tcl::mathfunc::max {*}$fanouts]]
  }

  # Utilisation: cells and SRAMs over the core
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] || [$master isBlock]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  lappend lines [format "  cells and SRAMs %.0f um2, %.1f%% of the core" [expr {$cell_area / $dbu / $dbu}] \
    [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy])}]]

  set channel [open $report a]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
  report_clock_skew -setup -scenes slow >> $report
  report_clock_skew -hold -scenes fast >> $report
  report_clock_latency -scenes slow >> $report
  report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout cap slew} -digits 3 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 1 -fields {fanout cap slew} -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20 >> $report
}

# Reserved corner
# The northeast 300 x 300 um of the core must hold no cell and no shape on
# Metal1 to Metal5. The stage stops if its obstructions are gone or a cell
# lies in it. The router keeps out of the obstructions, and the GDS stage
# checks the streamed shapes and the fill.
proc check_reserved_corner {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set size [expr {round(300.0 * $dbu)}]
  set x0 [expr {[$core xMax] - $size}]
  set y0 [expr {[$core yMax] - $size}]
  set x1 [$core xMax]
  set y1 [$core yMax]
  set inside {}
  set layers {Metal1 Metal2 Metal3 Metal4 Metal5}

  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  foreach layer $layers {
    if {$layer ni $covered} {
      lappend inside "no obstruction on $layer"
    }
  }

  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend inside "instance [$inst getName]"
    }
  }

  if {[llength $inside] > 0} {
    error "reserved corner not empty: [join [lrange $inside 0 19] {; }]"
  }
  set box_um [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]
  puts [format "reserved corner (%.2f %.2f) to (%.2f %.2f) um: empty" {*}$box_um]
  return $box_um
}

# Hold misses that repair_timing leaves
# repair_timing -hold gives a path from an input pad one delay cell and then
# stops (RSZ-0064), where the register behind it is clocked a whole tree
# later, and it leaves the crossings that the shift mode times alone in the
# same way. Each endpoint whose hold slack at the fast corner is under the
# caller's margin gets a delay cell in front of it, one round at a time, and
# the wires are estimated again from the placement or the global route, or
# not at all where extracted parasitics are loaded. The paths are chosen by
# the caller's arguments to find_timing_paths. The cell is the long delay
# cell (about 0.7 ns at slow, 0.3 ns at fast) where the endpoint has 1.2 ns
# of setup slack at slow, the short one (0.35 ns and 0.15 ns) where it has
# 0.6 ns, and none below that. Each cell is logged in ::hold_delay_log as
# its endpoint pin and cell, in the order of insertion.
set ::hold_delay_log {}
proc hold_delays {rounds margin parasitics args} {
  set inserted 0
  set skipped {}
  for {set round 0} {$round < $rounds} {incr round} {
    set pins {}
    foreach path [find_timing_paths {*}$args -path_delay min -scenes fast -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        continue
      }
      lappend pins $pin
    }
    set cells {}
    foreach pin $pins {
      set setup [get_property $pin slack_max]
      if {$setup >= 1.2} {
        lappend cells $pin sg13g2_dlygate4sd3_1
      } elseif {$setup >= 0.6} {
        lappend cells $pin sg13g2_dlygate4sd1_1
      } else {
        dict set skipped [get_full_name $pin] 1
      }
    }
    if {[llength $cells] == 0} {
      break
    }
    foreach {pin cell} $cells {
      incr inserted
      lappend ::hold_delay_log [list [get_full_name $pin] $cell]
      insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $cell \
        -buffer_name hold_delay_$inserted -net_name hold_delay_net_$inserted
    }
    if {$parasitics ne "none"} {
      estimate_parasitics -$parasitics
    }
  }
  puts "hold delay cells: $inserted in $round rounds, [dict size $skipped] endpoints left for their setup slack"
}
