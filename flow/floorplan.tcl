# Floorplan of coot_trx: die and core, pad ring, SRAM rows, reserved corner,
# scan flops and the power grid. Runs in build/flow with the make variables
# of flow/config.mk in the environment.

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set netlist $::env(WORK_HOME)/results/ihp-sg13g2/coot_trx/base/1_2_yosys.v

# Libraries and netlist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $netlist
link_design coot_trx
read_sdc $flow_dir/coot_trx_func.sdc
source $platform_dir/setRC.tcl

# Synthesis buffers
# ABC's buffers are removed here and the placer's repair buffers the nets again.
remove_buffers

# Synthesised cell and SRAM area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Tie cells
set tie_separation 5
repair_tie_fanout -separation $tie_separation sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation $tie_separation sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

# Scan flops
# Every register becomes a scan flop before any supply pin is connected,
# because scan_replace crashes on this kit once they are (the global
# connections of the pad ring and of the grid). The chains are stitched
# after global placement.
scan_replace

# Die and core
# The outline is frozen at 4,656 sites (0.48 um) by 591 rows (3.78 um) of
# core, 2,234.88 x 2,233.98 um, since the specification limits the die area.
# Between core and die edge: 140 um of seal ring and bond pad, 180 um of pad
# cell and about 40 um for the core ring. The line below gives the
# synthesised cell and SRAM area against that core, less the reserved corner.
set corner_size 300.0
set site_width 0.48
set row_height 3.78
set core_sites 4656
set core_rows 591
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
puts [format "core: %d sites x %d rows (%.2f x %.2f um), synthesised cells %.0f um2 and SRAMs %.0f um2, %.1f%% of the core less the corner" \
  $core_sites $core_rows $core_width $core_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height - $corner_size ** 2)}]]
set core_x0 360.0
set core_y0 [expr {95 * $row_height}]
set die_width [expr {$core_width + 2 * $core_x0}]
set die_height [expr {ceil(($core_height + 2 * $core_y0) / 10.0) * 10.0}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]

# Routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Supply nets
# The pads' ring pins must be on the supply nets before the ring is joined by
# abutment, or it gets nets of its own.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Pad ring and SRAMs
source $flow_dir/pads.tcl
source $flow_dir/macros.tcl

# Rows around the SRAMs
# With 2 um beside an SRAM, the cells' n-well came within 1.8 um of the
# SRAM's own at the west side of u_ctx_enc (58 markers of NW.b1 in the third
# routed run), so the rows stop 3 um short of the SRAMs' sides.
cut_rows -halo_width_x 3.0 -halo_width_y 4.0

# Reserved corner
# The northeast 300 x 300 um of the core keeps no rows, cells, or wires on
# Metal1 to Metal5 for the monitor of the next revision. TopMetal1 and
# TopMetal2 straps may cross it.
set core [$block getCoreArea]
set corner_x0 [expr {[$core xMax] - round($corner_size * $dbu)}]
set corner_y0 [expr {[$core yMax] - round($corner_size * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $corner_y0 || [$box xMax] <= $corner_x0} {
    continue
  }
  set site [$row getSite]
  set spacing [$row getSpacing]
  set keep_sites [expr {($corner_x0 - [$box xMin]) / $spacing}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$keep_sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $keep_sites $spacing
  }
}
set corner_box [list $corner_x0 $corner_y0 [$core xMax] [$core yMax]]
odb::dbBlockage_create $block {*}$corner_box
set tech [ord::get_db_tech]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$corner_box
}

# Power grid
source $flow_dir/pdn.tcl

# Checks
check_setup -verbose
report_design_area

write_db $::env(WORK_HOME)/2_floorplan.odb
