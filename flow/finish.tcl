# Final database, netlist, constraints and DEF of coot_trx, with timing
# on extracted parasitics. Runs in build/flow.

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set work $::env(WORK_HOME)
source $flow_dir/stages.tcl

load_stage $work/5_2_route.odb
read_constraints
set report $work/6_final_timing.rpt
close [open $report w]

global_connect
set corner_file [open $work/6_final_corner.txt w]
puts $corner_file [check_reserved_corner]
close $corner_file
write_db $work/6_final.odb
write_sdc $work/6_final.sdc

# Netlist without fill and diodes
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $work/6_final.v

# DEF for streaming
# The reserved corner's obstructions stay in the database and are left out
# of the DEF, so that they don't reach the GDS.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $work/6_final.def

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work/6_final.spef
read_spef $work/6_final.spef
report_stage "extracted" $report
report_design_area
