# Global placement of coot_trx, scan stitching, repair of slew, load and
# setup, and placed timing at the slow corner. Runs in build/flow.

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set work $::env(WORK_HOME)

# Database and timing views
read_db $work/2_floorplan.odb
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
  read_liberty $lib
}
read_sdc $flow_dir/coot_trx_func.sdc
source $platform_dir/setRC.tcl

# Wire parasitics fitted to a routed run's extraction
# The platform's figures give Metal5 under half the capacitance that the
# kit's extraction finds on this die, so long nets were buffered too weakly.
set ::wire_rc_corners {slow {}}
source $flow_dir/wire_rc.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use $::env(DONT_USE_CELLS)

# Global placement
# Pads, SRAMs and the reserved corner are fixed by the floorplan. No
# -skip_io: with it the placer turns its timing-driven mode off without a
# message, and every run up to the seventh routed one was placed by
# wirelength alone.

global_placement -density $::env(PLACE_DENSITY) -timing_driven


# Shared tie cells
# repair_tie_fanout at the floorplan gives every tied pin a tie cell of its
# own, before any cell has a place: 5,754 sg13g2_tiehi and 1,221 sg13g2_tielo
# at placement (eleventh run's netlist), the tiehi cells nearly all on the
# RESET_B pins of registers without a reset. Here, once the cells are placed,
# the tied standard-cell pins within one square of 20 um share the tie cell
# nearest their centre, at most 8 pins a cell (the kit's fanout limit), and
# the other tie cells are removed. A tie net then spans at most 40 um of
# half-perimeter, and its driver's diffusion keeps it clear of the antenna
# rule. Nets with a pin on an SRAM, a pad or a port keep their own tie cell:
# every tielo ties an SRAM pin. In a trial on the eleventh run's placement
# this took out 3,296 tiehi cells (23,900 um2) and left the placed setup
# slack as it was.
proc share_ties {master_name pin_name square max_loads} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($square * $dbu)}]
  set bins [dict create]
  set before 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    incr before
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    set own 1
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      if {![[[$iterm getInst] getMaster] isCore]} {
        set own 0
      }
      lappend loads $iterm
    }
    if {!$own || [llength $loads] != 1} {
      continue
    }
    set load_inst [[lindex $loads 0] getInst]
    lassign [$load_inst getLocation] x y
    dict lappend bins "[expr {$x / $step}],[expr {$y / $step}]" [list $inst $net [lindex $loads 0] $x $y]
  }
  set removed 0
  dict for {key entries} $bins {
    set entries [lsort -integer -index 3 $entries]
    for {set first 0} {$first < [llength $entries]} {incr first $max_loads} {
      set group [lrange $entries $first [expr {$first + $max_loads - 1}]]
      if {[llength $group] < 2} {
        continue
      }
      set cx 0
      set cy 0
      foreach entry $group {
        set cx [expr {$cx + [lindex $entry 3]}]
        set cy [expr {$cy + [lindex $entry 4]}]
      }
      set cx [expr {$cx / [llength $group]}]
      set cy [expr {$cy / [llength $group]}]
      set best ""
      set best_distance 0
      foreach entry $group {
        lassign [[lindex $entry 0] getLocation] tx ty
        set distance [expr {abs($tx - $cx) + abs($ty - $cy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $entry
          set best_distance $distance
        }
      }
      set kept_net [lindex $best 1]
      foreach entry $group {
        if {$entry eq $best} {
          continue
        }
        lassign $entry inst net iterm
        $iterm disconnect
        $iterm connect $kept_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  puts "shared $master_name: $before cells, $removed removed, [expr {$before - $removed}] left"
}
share_ties sg13g2_tiehi L_HI 20.0 8
share_ties sg13g2_tielo L_LO 20.0 8

# Scan chains
source $flow_dir/scan_chains.tcl

# Setup summary
# Worst slack and total negative slack, the violating endpoints and the ten
# worst counted by unit (the instance under u_core), and the logic depth of
# the worst path, written to the log and to the timing report.
proc report_setup {stage report} {
  set lines [list "setup $stage: wns [format %.3f [sta::worst_slack -max]] ns,\
    tns [format %.1f [sta::total_negative_slack -max]] ns"]
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [get_property $path endpoint]]
    set parts [split $pin .]
    set unit [expr {[lindex $parts 0] eq "u_core" && [llength $parts] > 2 ? [lindex $parts 1] : "top"}]
    lappend ends [list [get_property $path slack] $unit $pin $path]
  }
  set ends [lsort -real -index 0 $ends]
  set units [dict create]
  foreach entry $ends {
    lassign $entry slack unit
    dict lappend units $unit $slack
  }
  lappend lines "  violating endpoints by unit:"
  dict for {unit slacks} $units {
    lappend lines [format "    %-16s %6d  worst %9.3f ns" $unit [llength $slacks] [lindex $slacks 0]]
  }
  lappend lines "  worst ten endpoints:"
  foreach entry [lrange $ends 0 9] {
    lassign $entry slack unit pin
    lappend lines [format "    %9.3f  %-16s %s" $slack $unit $pin]
  }
  if {[llength $ends] > 0} {
    set block [ord::get_db_block]
    set cells {}
    foreach point [get_property [lindex $ends 0 3] points] {
      set name [get_full_name [get_property $point pin]]
      set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    set repeaters 0
    foreach inst [lrange $cells 1 end-1] {
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        incr repeaters
      }
    }
    lappend lines "  worst path: [expr {[llength $cells] - 2}] cells between its registers,\
      $repeaters of them buffers or inverters"
  }
  set channel [open $report a]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
}
set report $work/3_place_timing.rpt
close [open $report w]

# Slew, capacitance and fanout
# The stitched scan enable and the long nets across the die get their
# buffers here, and the cells are then legalised. repair_design leaves a net
# under case analysis alone, so scan_en and test_mode are freed for it, or
# scan_en would reach every scan flop unbuffered. The SRAMs' read data nets
# came out of routing at 1.7 times their placed load, over the macros' 64 fF,
# so capacitance is repaired with 40% of margin.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -cap_margin 40
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement
report_setup "after repair_design" $report

# Setup repair
# Paths are repaired to 0.3 ns of slack, because setup reads worse at
# global route than it does here. One pass over the violating endpoints
# bounds the run time while the RTL still misses the clock by several
# nanoseconds.
repair_timing -setup -setup_margin 0.3 -max_passes 1

# repair_timing can string rebuffer cells one behind another on a side path,
# each adding 0.1 ns. Such chains come out, and repair_design buffers those
# nets again for slew and fanout only.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
    lappend chained [$inst getName]
  }
}
puts "rebuffer cells in chains: [llength $chained]"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_design -cap_margin 40
}
detailed_placement
check_placement -verbose

# Supplies of the new cells
global_connect

# Placed timing at the slow corner
estimate_parasitics -placement
report_setup "after repair_timing" $report
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack -format summary >> $report
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max
report_tns
report_wns
report_design_area

write_db $work/3_place.odb

# Layout picture
save_image -resolution 2.0 $work/3_place.png
