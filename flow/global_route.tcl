# Global route of coot_trx: antenna diodes at the SRAMs, global route and
# filler cells. Runs in build/flow.

set flow_dir $::env(FLOW_DIR)
set work $::env(WORK_HOME)
source $flow_dir/stages.tcl

load_stage $work/4_cts.odb
read_constraints
set report $work/5_1_grt_timing.rpt
close [open $report w]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Antenna diodes at the SRAMs
# The SRAMs' LEFs state no gate area, so check_antennas can't see a net
# that ends on one of their inputs or starts at one of their outputs. Each
# such net gets a diode beside the SRAM pin, and each gate that an SRAM
# drives gets one beside it. Nets from tie cells are left out: a tie cell
# that ties an SRAM pin stands beside it (placement shares tie cells only
# between standard-cell pins), and its output diffusion protects the net.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {block master net x y name} {
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}
proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [tie_driven $net]} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[$macro_box yMin] - 6 * $dbu}]
    if {[$iterm isInputSignal]} {
      add_diode $block $diode_master $net $x $y "sram_diode_$diodes"
      incr diodes
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [$load getInst] eq $inst} {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      add_diode $block $diode_master $net $x $y "sram_diode_$diodes"
      incr diodes
    }
  }
}
puts "antenna diodes at the SRAMs: $diodes"
global_connect
detailed_placement
check_placement -verbose

# Layers and capacity
# Signals and clocks stay on Metal2 to Metal5, with Metal1 for the cells'
# pins; the grid owns TopMetal1 and TopMetal2. Metal2 carries the pins and
# is kept lightly loaded. The tracks on the cells' grid (0.48 by 0.42 um)
# come from the floorplan.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Global route
# The floorplan still overflows in the pad ring and around SRAM row B', so
# the route may end congested. Ten rounds of rip-up bound its run time (the
# trial route of the placed design took 33 minutes with the default 50).
pin_access
global_route -congestion_report_file $work/5_1_grt_congestion.rpt -congestion_iterations 10 \
  -allow_congestion -verbose

# Slew and capacitance on the routed wires
# Some nets came out of routing with detours that placement didn't see (the
# first routed runs had SRAM inputs at 4 ns of slew and drivers at 320 fF),
# so the resizer buffers them again with the global route's parasitics, and
# the changed nets are routed again. The incremental route stops with an
# error on any overflow unless it is allowed, as for the first route, and
# two Metal5 gcells left over are the router's to take.
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $work/5_1_grt_congestion_repair.rpt
check_placement -verbose

# Setup repair on the global route
# Setup read 1 ns worse at global route than after the tree's repair, and
# 2.2 ns worse again once extracted, on long nets across the decoder that
# placement estimated lighter. Three passes on the global route's
# parasitics took the fourth routed run's global route from -2.80 ns to
# -1.49 ns (TNS -927 ns to -282 ns) in under 7 minutes at 8 threads.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -max_passes 3 -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $work/5_1_grt_congestion_timing.rpt
check_placement -verbose

# Hold repair on the global route
# The tree stage repairs hold on placement parasitics, and sign-off of the
# eighth routed run still read -0.33 ns at fast. Hold is repaired again here
# on the global route's wires to 0.1 ns, with scan_en free so that the shift
# paths are repaired too.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 3 -max_passes 10
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $work/5_1_grt_congestion_hold.rpt
check_placement -verbose

# Antenna repair
# Left out for now: on this database the antenna check of the global route
# spent over 30 minutes on one net (in wiresToPolygonSetMap) with every
# other thread idle, so repair_antennas never reached its repair. The
# diodes at the SRAMs stand, and sign-off counts what is left.

# Filler cells
# Plain fill only, since the kit's decap cells break M1.b beside some
# cells. They go in before detailed routing, which then routes around them.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Timing on the global route
estimate_parasitics -global_routing
report_stage "global route" $report

check_reserved_corner
write_db $work/5_1_grt.odb
