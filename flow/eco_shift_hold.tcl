# Hold in shift mode on the extracted routed wires, before the ECO. Runs in
# build/flow, in a session of its own, since the functional and shift
# constraints can't be loaded one after the other.
#
# In shift mode the three clock pads run in phase, and the paths between
# clocks, which the functional constraints bound as crossings with no hold
# check, get hold checks (the ninth run: -0.186 ns at typical and fast from
# u_in_fifo's write_gray into its write-pointer synchronizer, where io_clk
# reaches the launch 0.6 ns before core_clk reaches the capture). Hold
# within one clock is left to the ECO's hold pass, which times the scan
# paths with scan_en free. The delay cells that this session chooses are
# written to 5_3_eco_shift_hold.txt, and eco.tcl inserts the same cells;
# this session writes no database. Before them, the hold left through each
# delay cell of the earlier hold repair in this mode goes to
# 5_3_eco_shift_hold_cells.txt, which the ECO's fast_hold_cells reads.

set flow_dir $::env(FLOW_DIR)
set work $::env(WORK_HOME)
source $flow_dir/stages.tcl
source $flow_dir/eco_procs.tcl

load_stage $work/5_3_eco_clock.odb
set ::clock_tree_built 1
read_sdc $flow_dir/coot_trx_shift.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $work/5_3_eco_before_$corner.spef
}
set report $work/5_3_eco_shift_timing.rpt
close [open $report w]
report_stage "shift, routed" $report
hold_cell_margins $work/5_3_eco_shift_hold_cells.txt

# Each endpoint of a path between two clocks under 0.1 ns of hold at fast
# gets delay cells, up to three rounds
set clocks {core_clk io_clk ring_clk}
foreach from $clocks {
  foreach to $clocks {
    if {$from ne $to} {
      hold_delays 3 0.1 none -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}
report_stage "shift, with delay cells" $report

# Hold at slow
# ring_clk's delay to core_clk's depth is a chain of sg13g2_buf_2, which
# slows more from fast to slow than a pad and delay cells do. In the
# twentieth run scan_in[0] met hold at fast and missed it by 0.093 ns at slow
# in sign-off. Endpoints under 0.05 ns of hold at slow get a short delay cell,
# up to two rounds.
set slow_cells 0
for {set round 0} {$round < 2} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -scenes slow -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max 0.05] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    break
  }
  foreach pin $pins {
    incr slow_cells
    lappend ::hold_delay_log [list [get_full_name $pin] sg13g2_dlygate4sd1_1]
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 \
      -buffer_name slow_hold_delay_$slow_cells -net_name slow_hold_delay_net_$slow_cells
  }
}
puts "shift hold delay cells for the slow corner: $slow_cells"
report_stage "shift, with delay cells for the slow corner" $report

set channel [open $work/5_3_eco_shift_hold.txt w]
puts $channel "# Delay cells for hold in shift mode: endpoint pin and cell (eco_shift_hold.tcl)"
foreach entry $::hold_delay_log {
  puts $channel $entry
}
close $channel
puts "shift hold delay cells: [llength $::hold_delay_log]"
