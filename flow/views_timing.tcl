# Liberty view of coot_trx at the corner VIEWS_CORNER, in a session that
# loads that corner's libraries and parasitics alone

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set build $::env(VIEWS_BUILD)
set views $build/views
set corner $::env(VIEWS_CORNER)

# Libraries and parasitics of the corner
set corner_libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C.lib ADDITIONAL_SLOW_LIBS}
  typ {sg13g2_stdcell_typ_1p20V_25C.lib ADDITIONAL_TYP_LIBS}
  fast {sg13g2_stdcell_fast_1p32V_m40C.lib ADDITIONAL_FAST_LIBS}
}
lassign [dict get $corner_libraries $corner] cell_library extra_libraries
read_db $build/6_final.odb
read_liberty $platform_dir/lib/$cell_library
foreach lib $::env($extra_libraries) {
  read_liberty $lib
}
read_spef $views/coot_trx_$corner.spef

# Functional constraints without the board's driving cell
# write_timing_model counts an input's driving cell into every arc from
# that input, and the user of the view adds its own driver, so the
# set_driving_cell lines are dropped here.
set channel [open $flow_dir/coot_trx_func.sdc]
set lines [split [read $channel] \n]
close $channel
set kept {}
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string index $line end] eq "\\"} {
      error "set_driving_cell continues onto the next line: $line"
    }
    continue
  }
  lappend kept $line
}
if {[llength $kept] == [llength $lines]} {
  puts "functional constraints hold no set_driving_cell"
}
file mkdir $build/objects/views
set model_sdc $build/objects/views/coot_trx_func_$corner.sdc
set channel [open $model_sdc w]
puts -nonewline $channel [join $kept \n]
close $channel
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Timing summary at the corner
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -library_name coot_trx_$corner -cell_name coot_trx $views/coot_trx_$corner.lib
