# Boxes of the decoder's ctx_select cells, its engine rows, the other cells
# and the SRAMs on a placed or final database, for scripts/select_picture.py.
# Runs in build/flow.
set flow_dir $::env(FLOW_DIR)
set work $::env(WORK_HOME)
set database [expr {[info exists ::env(PICTURE_DATABASE)] ? $::env(PICTURE_DATABASE) : "$work/3_place.odb"}]
set boxes [expr {[info exists ::env(PICTURE_BOXES)] ? $::env(PICTURE_BOXES) : "$work/ctx_select_boxes.txt"}]
source $flow_dir/select_cells.tcl

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set groups [dict create]
foreach inst [select_cells $block u_core.u_cabac_dec.u_ctx_select. u_core.u_cabac_dec.u_ctx_select.u_init.] {
  dict set groups $inst select
}

set channel [open $boxes w]
set die [$block getDieArea]
puts $channel "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}]\
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    set group sram
  } elseif {![$master isCore] || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
    continue
  } elseif {[dict exists $groups $inst]} {
    set group select
  } elseif {[string match u_core.u_cabac_dec.engine_rows* $name]} {
    set group engine_rows
  } else {
    set group other
  }
  set box [$inst getBBox]
  puts $channel "$group [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]\
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $channel
