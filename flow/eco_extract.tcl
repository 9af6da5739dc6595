# Extraction of the routed coot_trx for the ECO stage, in a session of its
# own. Runs in build/flow on ECO_DATABASE, and writes ECO_SPEF_slow.spef and
# ECO_SPEF_fast.spef.
#
# extract_parasitics changes the detailed router's wires in the database it
# runs on: run in the same session as the ECO's detailed_route, it left
# untouched nets with wires that the router rejects (DRT-1010, "Unsupported
# non-orthogonal wire", in a trial on the fourth routed run). Here the
# database is only read, and eco.tcl reads the SPEF files.

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set work $::env(WORK_HOME)
source $flow_dir/stages.tcl

load_stage $work/$::env(ECO_DATABASE)

# As at the final stage: the technology LEF's cut resistances, the kit's
# extraction rules, and the typical extraction scaled for each corner.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work/$::env(ECO_SPEF).spef
foreach corner {slow fast} {
  set scale [dict get $::wire_scale $corner]
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $work/$::env(ECO_SPEF).spef > $work/$::env(ECO_SPEF)_$corner.spef
}
