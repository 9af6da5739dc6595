# Setup repair on the extracted wires of coot_trx by useful skew and cell
# sizing, driver sizing for slew and capacitance, buffers beside weak
# drivers of long wires on failing paths, repair buffers brought beside
# their weak drivers, hold repair in the
# functional mode and the shift mode's delay cells from eco_shift_hold.tcl,
# with the changed nets routed again. Runs in build/flow.

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set work $::env(WORK_HOME)
source $flow_dir/stages.tcl
source $flow_dir/eco_procs.tcl

load_stage $work/5_3_eco_clock.odb
read_constraints
set report $work/5_3_eco_timing.rpt
close [open $report w]

set block [ord::get_db_block]

# Fillers make way for larger cells
remove_fillers

# Extracted parasitics, from eco_extract.tcl's session
foreach corner {slow fast} {
  read_spef -corner $corner $work/5_3_eco_before_$corner.spef
}
report_stage "routed, before repair" $report

# Cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Setup repair by cell size only
# Every net keeps its pins, so the extraction stays valid for the resizer's
# choices. Buffers would need an estimate for their new nets, and the
# resizer's estimates don't mix with a read SPEF on a routed database
# (EST-0104 and GRT-0703 in trials on the fourth routed run).
# The global router follows the changes, or its callbacks crash on the
# first resized cell (signal 11 in GlobalRouter::addDirtyNet).
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

# Useful skew: up to eight steps of about 0.15 ns at slow (0.07 ns at
# fast) in front of registers whose capture clock comes early, keeping
# 0.1 ns of hold into them at fast, the hold pass's own margin, so that the
# hold pass puts no delay cell in front of them. No delay cells go on short
# paths to free a step (pad limit 0): on the eleventh run, twelve steps with
# such cells took setup to -0.371 ns but, once the skew buffers' wires were
# extracted, missed hold by 0.27 ns at slow and left setup 40 ns in all
# (runs/eleventh_route.rst). No step takes a register's clock past 4.3 ns
# at slow, as the arrival stands before the step: the plan's insertion
# budget is 4.5 ns, and in a trial with this limit at 4.35 ns the clocks
# came to 4.456 ns on the next extraction. Without a limit the
# twenty-second run put three to five steps on engine_rows registers that
# the tree already reached late, and their clock came at 4.685 ns.
useful_skew 8 0.15 0.07 0.1 0 4.3
report_stage "useful skew" $report

repair_timing -setup -setup_margin 0.05 -max_passes $::env(ECO_SETUP_PASSES) -skip_last_gasp \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
report_stage "sized" $report

# Slew and capacitance with 10% of margin on the slow Liberty's limits, in
# up to three rounds
electrical_sizing 3 0.1 $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $work/5_3_eco_electrical.rpt
report_stage "drivers sized" $report

# Buffers beside weak drivers of long wires on the failing paths
# Slew over 0.4 ns and load over 0.08 pF at slow, with no larger cell. On the
# twelfth run's routed database (3 threads) three drivers took a
# sg13g2_buf_8, and the final extraction read setup -0.175 ns (TNS -0.5 ns)
# against -0.445 ns (TNS -6.3 ns) without them, hold at fast +0.029 ns.
weak_driver_buffers 0.4 0.08 sg13g2_buf_8 50
report_stage "weak drivers buffered" $report

# Repair buffers over 30 um from their driver, where the driver has over
# 0.3 ns of slew and under 0.1 ns of setup slack at slow, come beside it
# (pull_buffers in eco_procs.tcl), at least sg13g2_buf_4
pull_buffers 0.1 0.3 30 sg13g2_buf_4
report_stage "buffers pulled to their drivers" $report

# Hold cells of the earlier stages on paths under 0.1 ns of setup slack
# become sg13g2_buf_2 where hold keeps 0.1 ns without their delay, in the
# functional mode here and in shift mode as eco_shift_hold.tcl read it
# (fast_hold_cells in eco_procs.tcl)
fast_hold_cells 0.1 0.1 sg13g2_buf_2 $work/5_3_eco_shift_hold_cells.txt
report_stage "hold cells made fast" $report

# Hold repair by delay cells
# Each endpoint under 0.1 ns of hold at fast on the extracted wires gets a
# delay cell, in the functional paths and, with scan_en free, the shift
# paths. The new nets have no extracted wires until the final stage, so a
# second round sees only the cells' own delay. On the sixteenth run a
# margin of 0.05 ns here left 0.030 ns once the new nets were extracted.
unset_case_analysis [get_ports scan_en]
hold_delays 2 0.1 none
set_case_analysis 0 [get_ports scan_en]
report_stage "hold repaired" $report

# Delay cells for hold in shift mode, as eco_shift_hold.tcl chose them
replay_shift_hold $work/5_3_eco_shift_hold.txt
report_stage "shift-mode delay cells" $report

# Legalisation of the new, resized and moved cells only
# A cell is held only where both its master and its place are as routed: a
# trial that held every cell of an unchanged master left the buffers that
# pull_buffers had moved off the sites (DPL-0033).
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
# The detailed router keeps every wire it finds, so each net with a moved or
# resized cell on it loses its wires here and is routed again.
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
global_route -end_incremental -allow_congestion -congestion_report_file $work/5_3_eco_congestion.rpt

# Fillers, then the detailed route of the changed nets
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -droute_end_iter 10 \
  -output_drc $work/5_3_eco_drc.rpt -output_maze $work/5_3_eco_maze.log -verbose 1

# Antennas on the new wires
# The incremental global route above ends with congestion allowed, and
# repair_antennas routes its diodes' nets again with the same allowance, or
# the detailed router refuses the guides (DRT-0352, tenth run). Each round's
# detailed route can leave another net over the ratio: on the twelfth run
# one round left two (201.0 and 223.5 against 200), and sign-off's antenna
# group failed on them. Up to three rounds run, until the check finds none.
set antenna_rounds 0
while {[check_antennas -report_file $work/5_3_eco_antenna_before.rpt] > 0 && $antenna_rounds < 3} {
  incr antenna_rounds
  file copy -force $work/5_3_eco_antenna_before.rpt $work/5_3_eco_antenna_round$antenna_rounds.rpt
  remove_fillers
  repair_antennas -ratio_margin 10 -allow_congestion
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -droute_end_iter 10 \
    -output_drc $work/5_3_eco_drc.rpt -output_maze $work/5_3_eco_maze.log -verbose 1
}
set antenna_left [check_antennas -report_file $work/5_3_eco_antenna.rpt]
puts "antenna repair rounds: $antenna_rounds; nets over the ratio left: $antenna_left"

# Unrouted nets and markers left
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "nets without wires: $unrouted"
set markers 0
set channel [open $work/5_3_eco_drc.rpt]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $channel
puts "router markers left: $markers"
report_design_area

check_reserved_corner
write_db $work/5_3_eco.odb
