# Hold repair in shift mode, on the trees that cts.tcl built. Runs in
# build/flow, in a session of its own, since the functional and shift
# constraints can't be loaded one after the other.
#
# In shift mode the three clock pads run in phase, so the functional paths
# between clocks, which the functional constraints bound as crossings, get
# hold checks against trees of different depth (ring_clk reaches its
# registers about 2 ns before core_clk).

set flow_dir $::env(FLOW_DIR)
set work $::env(WORK_HOME)
source $flow_dir/stages.tcl

load_stage $work/4_cts_func.odb
set ::clock_tree_built 1
read_sdc $flow_dir/coot_trx_shift.sdc
set_propagated_clock [all_clocks]
set report $work/4_cts_shift_timing.rpt
close [open $report w]

estimate_parasitics -placement
report_stage "shift, before hold repair" $report

# Hold repair
# Setup is judged here at 40 ns, so the buffers must not cost setup: each
# path that gets them is a crossing in functional mode, bounded there by its
# own max_delay, and global route reports functional timing again.
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2 -max_passes 10
hold_delays 8 0 placement
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage "shift, after hold repair" $report

check_reserved_corner
write_db $work/4_cts.odb
