# Pin timing of the ports on the final database, in one mode at one corner.
# scripts/board_timing.py runs it once for each mode and corner.

set platform_dir $::env(PLATFORM_DIR)
set mode $::env(BOARD_MODE)
set corner $::env(BOARD_CORNER)

# Database, libraries and constraints
# A session loads one corner and no other, so that no figure can take a
# delay from the other corner's libraries.
read_db $::env(BOARD_DATABASE)
read_liberty $platform_dir/lib/$::env(BOARD_STDCELL_LIB)
foreach lib $::env(ADDITIONAL_[string toupper $corner]_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/coot_trx_$mode.sdc
set_propagated_clock [all_clocks]

# The SDC's board load, set again so that a change of units or of the SDC
# can't move it
if {abs([sta::unit_scale capacitance] - 1e-12) > 1e-15} {
  error "capacitance unit is not 1 pF"
}
set_load -pin_load 10.0 [get_ports $::env(BOARD_OUTPUTS)]

# Extracted parasitics
# The extraction leaves out the nets between the bond pads and the pad cells,
# and their drivers are the only ones on a port path that may lack parasitics.
read_spef $::env(BOARD_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated {}
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    dict set unannotated $name 1
  }
}

proc check_annotated {path} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {![dict exists $::unannotated $name] || [get_property $pin is_port]} {
      continue
    }
    if {![regexp {^(.*)/pad$} $name -> instance]
        || ![string match sg13g2_IOPad* [get_property [get_cells $instance] ref_name]]} {
      error "no extracted parasitics at $name"
    }
  }
}

# Worst path from or to a port over every path group
proc worst_path {direction port delay} {
  set option [dict get {in -from out -to} $direction]
  set worst {}
  foreach path [find_timing_paths $option $port -path_delay $delay -group_path_count 1] {
    if {$worst eq {} || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq {}} {
    error "no timed path $option [get_full_name $port] ($delay)"
  }
  if {[$worst is_path_delay]} {
    error "[get_full_name $port] ($delay) ends in a max or min delay, not a clocked check"
  }
  check_annotated $worst
  return $worst
}

proc path_record {direction port delay path sdc_slack} {
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set far [get_property $path [dict get {in endpoint out startpoint} $direction]]
  return [list path [get_full_name $port] $direction $delay [$path check_role] \
    [get_name $launch] [get_name $capture] [get_property $launch period] [get_property $capture period] \
    [format %.4f [get_property $path slack]] $sdc_slack [get_full_name $far]]
}

set records {}
set inputs [get_ports $::env(BOARD_INPUTS)]
set outputs [get_ports $::env(BOARD_OUTPUTS)]

# Slack against the SDC's own delays
set sdc_slack {}
set reference {}
foreach direction {in out} ports [list $inputs $outputs] {
  foreach port $ports {
    foreach delay {max min} {
      set path [worst_path $direction $port $delay]
      dict set sdc_slack [get_full_name $port] $delay [format %.4f [get_property $path slack]]
      set clock [get_property $path [dict get {in startpoint_clock out endpoint_clock} $direction]]
      dict set reference [get_full_name $port] $delay [get_name $clock]
    }
  }
}

# Slack with the port delays at 0, which refers every path to the clock pins
foreach direction {in out} ports [list $inputs $outputs] {
  foreach port $ports {
    foreach delay {max min} {
      set clock [dict get $reference [get_full_name $port] $delay]
      [dict get {in set_input_delay out set_output_delay} $direction] 0.0 -clock $clock -$delay $port
    }
  }
}
foreach direction {in out} ports [list $inputs $outputs] {
  foreach port $ports {
    foreach delay {max min} {
      set path [worst_path $direction $port $delay]
      lappend records [path_record $direction $port $delay $path [dict get $sdc_slack [get_full_name $port] $delay]]
    }
  }
}

# Inputs that the SDC holds constant
# Each is released from its case analysis alone and timed against core_clk,
# whose pad is in phase with the other clock pads in shift. The others keep
# their constant values meanwhile.
foreach name $::env(BOARD_HELD) {
  set port [get_ports $name]
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value ni {0 1}} {
    error "$name is not held constant by the $mode constraints"
  }
  unset_case_analysis $port
  set_input_delay 0.0 -clock core_clk $port
  foreach delay {max min} {
    set path [worst_path in $port $delay]
    lappend records [path_record in $port $delay $path held]
  }
  unset_input_delay $port
  set_case_analysis $value $port
}

# Board driver at the clock pins
# The SDC's driving cell puts its own delay between the clock's edge and the
# clock pin. It is read at the pad cell's input, which the port's net joins
# without extracted parasitics.
foreach name {core_clk io_clk ring_clk} {
  set pad {}
  foreach iterm [[[[ord::get_db_block] findBTerm $name] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      lappend pad [get_pins [[$iterm getInst] getName]/pad]
    }
  }
  if {[llength $pad] != 1} {
    error "no single pad pin on $name"
  }
  lappend records [list driver $name [format %.4f [get_property $pad arrival_min_rise]] \
    [format %.4f [get_property $pad arrival_max_rise]]]
}

# Records, then an end line so that a cut file is seen
set channel [open $::env(BOARD_FIGURES).new w]
foreach record $records {
  puts $channel [join $record \t]
}
puts $channel "end $mode $corner [llength $records]"
close $channel
file rename -force $::env(BOARD_FIGURES).new $::env(BOARD_FIGURES)
