# Detailed route of coot_trx. Runs in build/flow.

set flow_dir $::env(FLOW_DIR)
set work $::env(WORK_HOME)
source $flow_dir/stages.tcl

load_stage $work/5_1_grt.odb

# Detailed route
# Wires on Metal2 to Metal5, as at global route, and Metal1 only to reach
# the cells' pins. The global route still overflows, so the router would
# spend hours on regions that can't close. Its search ends after the
# iteration set by DROUTE_END_ITERATION, and the markers left then stand in
# the report.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -droute_end_iter $::env(DROUTE_END_ITERATION) \
  -output_drc $work/5_2_route_drc.rpt -output_maze $work/5_2_route_maze.log -verbose 1

# Unrouted nets
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "nets without wires: $unrouted"

# Router markers left
set markers 0
set channel [open $work/5_2_route_drc.rpt]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $channel
puts "router markers left: $markers"
report_design_area

check_reserved_corner
write_db $work/5_2_route.odb
