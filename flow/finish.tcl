# Final database, netlist, constraints and DEF of coot_trx, with timing
# on extracted parasitics. Runs in build/flow.

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set work $::env(WORK_HOME)
source $flow_dir/stages.tcl

load_stage $work/5_4_eco_setup.odb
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
# The platform's figures for the cuts (2 ohm) replace the technology LEF's
# in the database, so the LEF's values are set again before extraction.
# The typical extraction is scaled for the slow and fast corners as the
# kit's extraction corners are (C_UNIT of each corner's SPEF).
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work/6_final.spef
foreach corner {slow fast} {
  set scale [dict get $::wire_scale $corner]
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $work/6_final.spef > $work/6_final_$corner.spef
  read_spef -corner $corner $work/6_final_$corner.spef
}
report_stage "extracted" $report
report_design_area
