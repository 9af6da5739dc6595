# Setup rounds after the ECO, each on a new extraction of the one before:
# cell sizing and buffers beside weak drivers for setup, drivers sized for
# slew and capacitance, hold repair, and the changed nets routed again.
# Runs in build/flow, with ECO_SETUP_ROUND 1 or 2.
#
# The ECO judges its changes on the wires as they were before it, and
# routes the changed nets again only at its end. In the twenty-first run
# that left -0.252 ns on paths whose repair buffers (sg13g2_buf_1 driving
# 0.13 to 0.15 pF) had gained their long wires in that last route. In a
# trial of one round on that run's routed database, with the tree balanced,
# setup went from -0.571 to -0.116 ns after extraction, on a path from
# cand_word[32] that had not been among the worst before the round.

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set work $::env(WORK_HOME)
source $flow_dir/stages.tcl
source $flow_dir/eco_procs.tcl

set round $::env(ECO_SETUP_ROUND)
set from [dict get {1 5_3_eco 2 5_4_eco_setup1} $round]
set to [dict get {1 5_4_eco_setup1 2 5_4_eco_setup} $round]
set prefix $work/5_4_eco_setup$round
load_stage $work/$from.odb
read_constraints
set report ${prefix}_timing.rpt
close [open $report w]
set block [ord::get_db_block]

remove_fillers
foreach corner {slow fast} {
  read_spef -corner $corner $work/${from}_$corner.spef
}
report_stage "extracted" $report

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# Setup by cell size
# No useful skew here: the ECO may have given a register its eight
# steps already, which the clock check holds it to.
repair_timing -setup -setup_margin 0.1 -max_passes $::env(ECO_SIZING_PASSES) -skip_last_gasp \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
report_stage "sized" $report

# Most gates on the worst paths have no larger cell (o21ai_1, nand3_1,
# xor2_1), so sizing leaves them. In the trial on the twenty-first run's
# routed database, with the tree balanced, every failing path ran from one
# ctx_select register through an o21ai_1 driving 0.034 pF at 0.55 ns. Such
# drivers with over 0.25 ns of slew and 0.02 pF of load get a buffer, and
# the sizer then sees the new loads.
weak_driver_buffers 0.25 0.02 sg13g2_buf_4 50
report_stage "weak drivers buffered" $report
repair_timing -setup -setup_margin 0.1 -max_passes $::env(ECO_SIZING_PASSES) -skip_last_gasp \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
report_stage "sized again" $report

electrical_sizing 2 0.1 $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${prefix}_electrical.rpt
report_stage "drivers sized" $report

# Hold, in both modes' paths within one clock
unset_case_analysis [get_ports scan_en]
hold_delays 2 0.1 none
set_case_analysis 0 [get_ports scan_en]
report_stage "hold repaired" $report

# Legalisation of the new and resized cells only
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] isCore]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Wires of the changed nets
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "cells moved or resized: $changed; nets to route again: [dict size $nets]"
global_route -end_incremental -allow_congestion -congestion_report_file ${prefix}_congestion.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -droute_end_iter 10 \
  -output_drc ${prefix}_drc.rpt -output_maze ${prefix}_maze.log -verbose 1

# Antennas on the new wires, as in the ECO
set antenna_rounds 0
while {[check_antennas -report_file ${prefix}_antenna_before.rpt] > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  remove_fillers
  repair_antennas -ratio_margin 10 -allow_congestion
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -droute_end_iter 10 \
    -output_drc ${prefix}_drc.rpt -output_maze ${prefix}_maze.log -verbose 1
}
set antenna_left [check_antennas -report_file ${prefix}_antenna.rpt]
puts "antenna repair rounds: $antenna_rounds; nets over the ratio left: $antenna_left"

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "nets without wires: $unrouted"
set markers 0
set channel [open ${prefix}_drc.rpt]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $channel
puts "router markers left: $markers"

check_reserved_corner
write_db $work/$to.odb
