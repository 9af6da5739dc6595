# core_clk tree balanced again on the routed wires, ahead of the ECO's
# timing repair, in two rounds of one session each. Runs in build/flow.
#
# The tree is balanced at the tree stage on the placement's wire estimates,
# which know nothing of the SRAM rows. Routed, some tree nets go round them:
# in the twenty-first run clknet_0_clock_tap_1_0_net, 216 um across its pins,
# was routed 1,435 um long, and the 500 registers of the decoder's window
# below it came 0.39 ns later than their neighbours. The sinks then spread
# from 3.12 to 3.95 ns at slow. The first round gives the earlier branches
# the same sg13g2_buf_2 chains as the tree stage, from the extracted
# arrivals. Each round routes only the changed nets, and a net routed again
# can lose or gain a detour, so the second round, on a new extraction,
# delays only the branches and sinks still more than 0.2 ns ahead of the
# latest sink.
set flow_dir $::env(FLOW_DIR)
set work $::env(WORK_HOME)
source $flow_dir/stages.tcl
source $flow_dir/clock_balance.tcl

set round $::env(ECO_CLOCK_ROUND)
set from [dict get {1 5_2_route 2 5_3_eco_clock1} $round]
set to [dict get {1 5_3_eco_clock1 2 5_3_eco_clock} $round]
load_stage $work/$from.odb
read_constraints
set report $work/5_3_eco_clock${round}_timing.rpt
close [open $report w]
set block [ord::get_db_block]

proc unrouted_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
        [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
set unrouted_before [unrouted_nets $block]

# Chains in front of the branches whose latest sink is more than threshold
# ahead of the clock's latest sink, for the lead beyond it. Sinks count as
# branches of their own here, since a leaf net's sinks can spread by 0.3 ns
# once routed.
proc balance_early_branches {port threshold step buffer} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set root [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  sta::worst_slack -max
  lassign [clock_tree_of $root] children sinks
  set arrivals [dict create]
  set latest ""
  dict for {net names} $sinks {
    foreach name $names {
      set arrival [clock_pin_arrival $name]
      if {$arrival ne ""} {
        dict set arrivals $name $arrival
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
    }
  }
  set leads [dict create]
  clock_branch_lead $root $children $sinks $arrivals $latest leads
  dict for {name arrival} $arrivals {
    dict set leads $name [expr {$latest - $arrival}]
  }
  set count_before [llength [get_cells -quiet clock_balance_*]]
  set count $count_before
  clock_branch_delay $root $children $sinks $leads $threshold 1.0 $step $buffer count
  puts [format "%s: latest sink %.3f ns at slow, %d balancing buffers added for leads over %.2f ns" $port \
    $latest [expr {$count - $count_before}] $threshold]
}

remove_fillers
foreach corner {slow fast} {
  read_spef -corner $corner $work/${from}_$corner.spef
}
report_stage "routed" $report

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

# Balancing
# The new chains' own nets have no extracted wires until the next
# extraction, but each chain stands beside the cell that it drives, so the
# long wire stays on the net that was extracted.
if {$round == 1} {
  foreach fraction {0.8 1.0} {
    balance_clock core_clk $fraction 0.15 sg13g2_buf_2
  }
} else {
  balance_early_branches core_clk 0.2 0.15 sg13g2_buf_2
}
report_stage "balanced on routed wires" $report

# Legalisation of the new cells only
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
set nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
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
puts "clock nets to route again: [dict size $nets]"
global_route -end_incremental -allow_congestion -congestion_report_file $work/5_3_eco_clock${round}_congestion.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -droute_end_iter 10 \
  -output_drc $work/5_3_eco_clock${round}_drc.rpt -output_maze $work/5_3_eco_clock${round}_maze.log -verbose 1

# The ports' nets to the bond pads have no wires in the routed database
# either, so only new ones count
set unrouted [unrouted_nets $block]
puts "nets without wires: $unrouted, $unrouted_before before"
if {$unrouted > $unrouted_before} {
  error "[expr {$unrouted - $unrouted_before}] nets left without wires"
}
write_db $work/$to.odb
