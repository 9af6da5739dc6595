# Trial global route of the placed design, to judge congestion before the
# clock tree and routing stages exist. Writes nothing back to the database.

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set work $::env(WORK_HOME)

read_db $work/3_place.odb
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
  read_liberty $lib
}
read_sdc $flow_dir/coot_trx_func.sdc
source $platform_dir/setRC.tcl
set ::wire_rc_corners {slow {}}
source $flow_dir/wire_rc.tcl

# Layers and capacity
# Metal2 carries the cells' pins and is kept lightly loaded, as the closing
# notes for this kit advise.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# The router writes its congestion report only when there is overflow, so an
# old report is removed first and cannot pass for this run's.
set congestion_report $work/groute_congestion.rpt
file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

# Overflow summary and congestion picture
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set overflow_gcells [regexp -all -line {^violation type} [read $channel]]
  close $channel
  puts "congestion report: $overflow_gcells gcells with overflow in $congestion_report"
} else {
  puts "congestion report: none written, no overflow"
}
save_image -resolution 2.0 -display_option {{Heat Maps/Routing Congestion} true} $work/groute_congestion.png
