# Procedures of the ECO stage on the routed, extracted database: useful
# skew for registers whose capture clock comes early, and driver sizing for
# slew and capacitance. Sourced by eco.tcl after stages.tcl.

# Useful skew
# The core_clk tree is balanced on the placement's wire estimate, and after
# routing some registers are clocked well before the registers that launch
# into them (the ninth run's worst path: capture clock 0.68 ns early). Each
# round takes every register whose setup slack at slow is negative on a
# path within one clock (a crossing's max_delay ignores clock latency) and
# whose own launch paths can give up one step, and puts one sg13g2_buf_2 in
# front of its clock pin, shared by the registers of the same clock net:
#   setup slack out of the register - step >= setup slack into it + step,
#   hold slack into the register at fast - fast step >= hold margin.
# The first keeps the worst path no worse than the one repaired; the second
# keeps hold into the register from needing delay cells that would cost
# setup again. Paths out of the register gain hold. Timing is updated after
# each round; the new nets have no extracted wires until the final stage,
# so the buffers' delay is that of their pins' load.
# Where only hold stops a register (tenth run: the decoder's engine rows,
# held at two to five steps by short paths from miss_row and written_row and
# by the scan chain into SCD), the round pads the worst short path into each
# input pin short of the margin instead: a delay cell goes in front of the
# first pin of that path, from its start, whose setup slack at slow keeps
# the cell's delay with room (hold_pad_point), so that the setup paths
# through the register's input, which pass elsewhere, keep their timing.
# The next round then finds the register free to take its step. A register
# gets at most pad_limit pads, and none where it is 0; the pads are counted
# in the summary.
proc hold_pad_point {pin} {
  set paths [find_timing_paths -path_delay min -scenes fast -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  # Pins first: a path's object is gone once a pin's slack is asked
  set loads {}
  foreach point [get_property [lindex $paths 0] points] {
    lappend loads [get_property $point pin]
  }
  # The first is the launch register's clock pin or the start port
  foreach load [lrange $loads 1 end] {
    if {[get_property $load direction] ne "input" || [get_property $load is_clock]} {
      continue
    }
    set setup [get_property $load slack_max]
    if {$setup eq "" || $setup >= 1.2} {
      return [list $load sg13g2_dlygate4sd3_1]
    } elseif {$setup >= 0.6} {
      return [list $load sg13g2_dlygate4sd1_1]
    }
  }
  return {}
}

proc useful_skew {rounds step_slow step_fast hold_margin pad_limit {insertion_limit ""}} {
  set inserted 0
  set padded 0
  set registers [dict create]
  set pads_of [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set groups [dict create]
    set pads [dict create]
    # Endpoints first: a path's object is gone once a pin's slack is asked
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
                    -endpoint_path_count 1 -slack_max 0.0] {
      set launch [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      set same [expr {$launch ne "" && $capture ne "" && [get_name $launch] eq [get_name $capture]}]
      lappend endpoints [get_property $path endpoint] [get_property $path slack] $same
    }
    foreach {pin slack_in same} $endpoints {
      if {!$same || [get_property $pin is_port]} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set clock_pin [get_pins -quiet $name/CLK]
      if {[llength $clock_pin] != 1 || ![string match sg13g2_*df* [get_property $inst ref_name]]} {
        continue
      }
      # No step that would take the register's clock past the insertion
      # limit at slow, as its arrival stands on this extraction
      if {$insertion_limit ne ""} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
        if {$path ne "NULL" && [$path arrival] * 1e9 + $step_slow > $insertion_limit} {
          continue
        }
      }
      set slack_out 1e9
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $output slack_max]
        if {$slack ne "" && $slack < $slack_out} {
          set slack_out $slack
        }
      }
      if {$slack_out - $step_slow < $slack_in + $step_slow} {
        continue
      }
      set short {}
      foreach input [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $input is_clock]} {
          continue
        }
        set slack [get_property $input slack_min]
        if {$slack ne "" && $slack - $step_fast < $hold_margin} {
          lappend short $input
        }
      }
      if {[llength $short] == 0} {
        dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
        dict incr registers $name
        continue
      }
      if {$pad_limit == 0 || ([dict exists $pads_of $name] && [dict get $pads_of $name] >= $pad_limit)} {
        continue
      }
      set points {}
      foreach input $short {
        set point [hold_pad_point $input]
        if {[llength $point] == 0} {
          set points {}
          break
        }
        lappend points $point
      }
      foreach point $points {
        lassign $point load cell
        dict set pads [get_full_name $load] [list $load $cell]
        dict incr pads_of $name
      }
    }
    if {[dict size $groups] == 0 && [dict size $pads] == 0} {
      break
    }
    dict for {net pins} $groups {
      incr inserted
      insert_buffer -net [get_nets $net] -load_pins $pins -buffer_cell sg13g2_buf_2 \
        -buffer_name useful_skew_$inserted -net_name useful_skew_net_$inserted
    }
    dict for {name point} $pads {
      lassign $point load cell
      incr padded
      insert_buffer -load_pins $load -buffer_cell $cell \
        -buffer_name useful_skew_pad_$padded -net_name useful_skew_pad_net_$padded
    }
    puts [format "useful skew round %d: %d clock nets, %d pads, setup slow wns %.3f ns, hold fast wns %.3f ns" \
      [expr {$round + 1}] [dict size $groups] [dict size $pads] [sta::worst_slack -max -scene slow] \
      [sta::worst_slack -min -scene fast]]
  }
  set steps [lsort -integer -decreasing [dict values $registers]]
  puts "useful skew: $inserted buffers in $round rounds on [dict size $registers] registers, at most\
    [lindex $steps 0] steps; $padded hold pads on the short paths into [dict size $pads_of] registers"
}

# Driver sizing for slew and capacitance
# repair_design runs last at global route; the routed wires then put a few
# pins over the Liberty limits (ninth run: 2.625 ns of slew against 2.507
# behind a sg13g2_nor2_1 300 um from its loads, and a sg13g2_buf_1 at
# 301.8 fF against 300). Buffers would need wire estimates that don't mix
# with the read parasitics, so each round gives the driver of every pin over
# the limits less the margin the next drive strength of the same function,
# where the library has one. For this session only, set_max_transition and
# set_max_capacitance on the design set the margin below the Liberty's
# default slew limit and its smallest capacitance limit (OpenSTA takes the
# lower of the design's and the pin's), and a driver is taken for its load
# only where that is over its own pin's limit, read from the slow Liberty,
# less the margin.
# An instance by the name that a timing report gives it. The database keeps
# a bracket of a register's name escaped ("read_data\[37\]$_DFFE_PN0P_"),
# and a report prints it plain. Up to the thirteenth run every register with a
# bracket in its name was taken for a top-level port here and left unsized:
# four SRAM read-data registers stayed over their load limit, and one
# (u_nbr_orig.read_data[37], 305 fF against 300) failed sign-off's
# electrical group on the thirteenth run.
proc db_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  }
  return $inst
}

proc electrical_sizing {rounds margin liberty report} {
  # Capacitance limits of the output pins, and the default limits
  set limits [dict create]
  set channel [open $liberty]
  set cell ""
  set pin ""
  set slew_default ""
  set cap_default ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] && $pin ne ""} {
      dict set limits $cell/$pin $value
    } elseif {[regexp {^\s*default_max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set slew_default $value
    } elseif {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
      set cap_default $value
    }
  }
  close $channel
  if {[dict size $limits] == 0 || $slew_default eq "" || $cap_default eq ""} {
    error "electrical_sizing: no capacitance or slew limits read from $liberty"
  }
  set cap_floor [tcl::mathfunc::min $cap_default {*}[dict values $limits]]
  set slew_limit [expr {$slew_default * (1.0 - $margin)}]
  set cap_limit [expr {$cap_floor * (1.0 - $margin)}]
  set_max_transition $slew_limit [current_design]
  set_max_capacitance $cap_limit [current_design]
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dont_use $::env(DONT_USE_CELLS)
  set resized 0
  if {![info exists ::electrical_buffers]} {
    set ::electrical_buffers 0
  }
  set buffered [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set file $report.round$round
    report_check_types -max_slew -max_capacitance -violators -scenes slow -max_count 100000 -digits 4 > $file
    set pins {}
    set unparsed 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> name limit value]} {
        lappend pins $name [expr {abs($limit - $cap_limit) < 1e-5}] $value
      } elseif {[string match "*VIOLATED*" $line]} {
        incr unparsed
      }
    }
    close $channel
    if {$unparsed > 0} {
      error "electrical_sizing: $unparsed violation lines not understood in $file"
    }
    # Pins with a slew limit of their own below the design's (the SRAMs'
    # inputs, 0.5952 ns at slow) are judged against that limit, which
    # set_max_transition can't lower, so the margin is applied here: every
    # such pin over its limit less the margin counts. On a trial of the
    # twelfth run's routed database u_nbr_rew's A_DIN[51], behind a
    # sg13g2_dlygate4sd3_1 and 8 um from it, read 0.589 ns at sign-off
    # after one ECO and 0.599 ns after another, against 0.5952, while this
    # step held it to the limit alone.
    set listed [dict create]
    foreach {name is_cap value} $pins {
      dict set listed $name 1
    }
    report_check_types -max_slew -scenes slow -max_count 2000 -digits 4 > $file.slew
    set channel [open $file.slew]
    while {[gets $channel line] >= 0} {
      if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> name limit value]} {
        if {$limit < $slew_limit - 1e-5 && $value > $limit * (1.0 - $margin) && ![dict exists $listed $name]} {
          dict set listed $name 1
          lappend pins $name 0 $value
        }
      } elseif {[string match "*MET*" $line] || [string match "*VIOLATED*" $line]} {
        incr unparsed
      }
    }
    close $channel
    if {$unparsed > 0} {
      error "electrical_sizing: $unparsed slew lines not understood in $file.slew"
    }
    # Drivers of the pins, found in the database by their reported names
    set drivers [dict create]
    set taken 0
    foreach {name is_cap value} $pins {
      set slash [string last / $name]
      if {$slash < 0} {
        # A top-level port
        continue
      }
      set inst [db_inst $block [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "electrical_sizing: no instance for $name in the database"
      }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} {
        error "electrical_sizing: no pin $name in the database"
      }
      if {$is_cap} {
        set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
        set own $cap_default
        if {[dict exists $limits $key]} {
          set own [dict get $limits $key]
        }
        if {$value <= $own * (1.0 - $margin)} {
          continue
        }
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      incr taken
      # A driver over its own capacitance limit hands all its loads to the
      # buffer below, if it has no larger cell (nineteenth run: a delay cell
      # 264 um from its one load, 312.7 fF at sign-off, was left as it was).
      if {[$iterm isInputSignal]} {
        set load [list $iterm]
      } else {
        set load {}
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            lappend load $other
          }
        }
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          dict lappend drivers [[$driver getInst] getName] {*}$load
        }
      }
    }
    set changed 0
    foreach name [dict keys $drivers] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![[$inst getMaster] isCore] || ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> function size]} {
        # Pads and SRAMs have limits that sign-off sets for the board
        continue
      }
      set next ""
      foreach candidate {2 4 8 16} {
        if {$candidate <= $size} {
          continue
        }
        set cell ${function}_$candidate
        set skip 0
        foreach pattern $dont_use {
          if {[string match $pattern $cell]} {
            set skip 1
          }
        }
        if {!$skip && [$db findMaster $cell] ne "NULL"} {
          set next $cell
          break
        }
      }
      if {$next eq ""} {
        # A buffer beside the driver takes the long wire to the loads over
        # their slew limit (tenth run: two long delay cells for SRAM hold,
        # the library's largest, 0.626 and 0.601 ns at SRAM data pins
        # against 0.595). The driver's side keeps the read wire in this
        # session, and only the final extraction sees the new one, so a
        # driver gets one buffer.
        set loads [lsort -unique [dict get $drivers $name]]
        if {[llength $loads] == 0 || [dict exists $buffered $name]} {
          puts "electrical_sizing: no larger cell for $name ($master)"
          continue
        }
        set pins {}
        foreach load $loads {
          lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
        set dbu [$block getDbUnitsPerMicron]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        dict set buffered $name 1
        incr ::electrical_buffers
        insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell sg13g2_buf_4 \
          -location [list $x $y] \
          -buffer_name electrical_buffer_$::electrical_buffers -net_name electrical_buffer_net_$::electrical_buffers
        puts "electrical_sizing: no larger cell for $name ($master), sg13g2_buf_4 beside it before [llength $pins] of its loads"
        incr changed
        continue
      }
      if {![replace_cell $name $next]} {
        puts "electrical_sizing: $next does not replace $name ($master)"
        continue
      }
      incr changed
    }
    puts [format "electrical sizing round %d: %d pins over %.3f ns or their load limit less %.0f%%, %d drivers resized" \
      [expr {$round + 1}] $taken $slew_limit [expr {100 * $margin}] $changed]
    incr resized $changed
    if {$changed == 0} {
      break
    }
  }
  puts "electrical sizing: $resized drivers resized"
}

# Replay of the delay cells that eco_shift_hold.tcl chose in shift mode:
# one line a cell, with the endpoint pin and the cell, in the order of
# insertion.
proc replay_shift_hold {file} {
  set channel [open $file]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 2} {
      error "replay_shift_hold: line not understood in $file: $line"
    }
    lassign $line name cell
    set pin [get_pins $name]
    incr count
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $cell \
      -buffer_name shift_hold_delay_$count -net_name shift_hold_delay_net_$count
  }
  close $channel
  puts "shift hold delay cells replayed: $count"
}

# Buffers beside weak drivers of long wires on failing paths
# After sizing, the worst paths of the eleventh and twelfth runs still
# crossed long wires between the decoder's engine and ctx_select whose
# drivers are the largest cells of their function: _256921_, a
# sg13g2_nand2_2 into 0.241 pF on the twelfth run, took 0.88 ns with 1.18 ns
# of slew, and the buffer at the wire's far end another 0.54 ns. Each driver
# on a path that misses setup at slow, with an output slew over slew_limit,
# a load over load_limit (wire and pins, from the read extraction) and no
# larger cell, gets a buffer of the given cell beside it, before all its
# loads. Drivers with a light load are left alone: a buffer there only adds
# its own delay (a first trial, on the eleventh run's routed database,
# buffered four such drivers and lost 0.19 ns at one). The session keeps the read wire on the driver's side and
# gives the buffer's net only its pins' load, so it can't judge the gain:
# the final extraction does.
proc net_load {net} {
  set file [file join $::env(WORK_HOME) weak_driver_net.rpt]
  report_net -scene slow -digits 4 [get_full_name $net] > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  # One figure, or the least and the most of rise and fall ("0.0213-0.0216")
  if {![regexp {Total capacitance:\s*([0-9.]+(?:[eE][+-]?[0-9]+)?)(?:-([0-9.]+(?:[eE][+-]?[0-9]+)?))?\s} \
      $text -> low high]} {
    error "weak_driver_buffers: no total capacitance for [get_full_name $net] in $file"
  }
  return [expr {$high eq "" ? $low : $high}]
}

proc weak_driver_buffers {slew_limit load_limit cell limit} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dont_use $::env(DONT_USE_CELLS)
  # Pins of the failing paths first: a path's object is gone once a pin's
  # property is asked
  set names [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max 0] {
    foreach point [get_property $path points] {
      dict set names [get_property $point pin] 1
    }
  }
  set candidates {}
  foreach pin [dict keys $names] {
    if {[get_property $pin direction] ne "output" || [get_property $pin is_clock]} {
      continue
    }
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_limit} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || ![[$inst getMaster] isCore]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> function size]} {
      continue
    }
    set larger 0
    foreach candidate {2 4 8 16} {
      set other ${function}_$candidate
      if {$candidate <= $size || [$db findMaster $other] eq "NULL"} {
        continue
      }
      set skip 0
      foreach pattern $dont_use {
        if {[string match $pattern $other]} {
          set skip 1
        }
      }
      if {!$skip} {
        set larger 1
      }
    }
    if {$larger} {
      continue
    }
    set load [net_load [get_nets -of_objects $pin]]
    if {$load <= $load_limit} {
      puts [format "weak driver %s (%s), slew %.3f ns, load %.4f pF: no long wire" $name $master $slew $load]
      continue
    }
    lappend candidates [list $slew $name $inst $load]
  }
  set added 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    if {$added >= $limit} {
      break
    }
    lassign $entry slew name inst load
    set iterm [$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]]
    set net [$iterm getNet]
    set pins {}
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        lappend pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
      }
    }
    if {[llength $pins] == 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set dbu [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr added
    insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell $cell \
      -location [list $x $y] -buffer_name weak_driver_buffer_$added -net_name weak_driver_net_$added
    puts [format "weak driver %s (%s), slew %.3f ns, load %.4f pF at slow: %s beside it before %d loads" \
      $name [[$inst getMaster] getName] $slew $load $cell [llength $pins]]
  }
  puts "weak driver buffers: $added of [llength $candidates] drivers found"
}

# Repair buffers brought to their drivers
# repair_design puts a buffer on a long wire at some distance from a weak
# driver, and routing leaves the driver with that wire to drive. On the
# twelfth run's routed database, after this ECO (1965731), the worst path
# ran from place32624 into _256211_, a sg13g2_nand3_1 (no larger cell in
# the library) that drove 88 um to the sg13g2_buf_8 place32574, its only
# load: 0.478 ns of delay and of slew at slow, and the buffer 0.292 ns more
# for that slew. Moved beside the driver in a trial session on placement
# estimates, the buffer took 0.14 to 0.21 ns off the four failing
# endpoints through it. Every placed buffer that is the one load of its
# driver, more than distance um from it, where the driver's output has over
# slew_limit of slew and less than slack_max of setup slack, comes beside
# the driver; a buffer smaller than min_cell becomes min_cell, since it now
# drives the long wire. Both nets are routed again below, as for any moved
# cell, and only the final extraction sees the gain. The driver's slack is
# its pin's, not a path's: in this session the wires of the buffers beside
# weak drivers are still the read ones, and a first trial on the twelfth
# run's routed database that took the ten worst paths of each endpoint
# found those through _256921_'s read wire and missed _256211_.
proc pull_buffers {slack_max slew_limit distance min_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![regexp {^sg13g2_buf_([0-9]+)$} $min_cell -> min_size]} {
    error "pull_buffers: $min_cell is not a sg13g2 buffer"
  }
  set moves {}
  set buffers 0
  foreach buffer [$block getInsts] {
    if {![regexp {^sg13g2_buf_([0-9]+)$} [[$buffer getMaster] getName] -> size] ||
        [$buffer getPlacementStatus] ne "PLACED"} {
      continue
    }
    incr buffers
    set input [$buffer findITerm A]
    if {$input eq "NULL"} {
      error "pull_buffers: no pin A on [$buffer getName]"
    }
    set net [$input getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set sinks 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$sinks != 1 || $driver eq "NULL" || ![[[$driver getInst] getMaster] isCore]} {
      continue
    }
    set inst [$driver getInst]
    set from [$inst getBBox]
    set to [$buffer getBBox]
    set x [expr {([$from xMin] + [$from xMax]) / 2}]
    set y [expr {([$from yMin] + [$from yMax]) / 2}]
    set away [expr {(abs($x - ([$to xMin] + [$to xMax]) / 2) + abs($y - ([$to yMin] + [$to yMax]) / 2)) / double($dbu)}]
    if {$away <= $distance} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$driver getMTerm] getName]]
    if {[llength $pin] != 1} {
      error "pull_buffers: no timing pin for [$inst getName]/[[$driver getMTerm] getName]"
    }
    if {[get_property $pin is_clock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    set slack [get_property $pin slack_max]
    if {$slew eq "" || $slack eq "" || $slew <= $slew_limit || $slack >= $slack_max} {
      continue
    }
    lappend moves [list $slack [get_full_name $pin] $inst $buffer $size $away $x $slew]
  }
  set pulled 0
  foreach entry [lsort -real -increasing -index 0 $moves] {
    lassign $entry slack name inst buffer size away x slew
    set bname [$buffer getName]
    set master [[$buffer getMaster] getName]
    # Origin at the driver's centre, on its row; the legaliser finds the site
    $buffer setLocation $x [[$inst getBBox] yMin]
    if {$size < $min_size} {
      if {![replace_cell $bname $min_cell]} {
        error "pull_buffers: $min_cell does not replace $bname ($master)"
      }
    }
    incr pulled
    puts [format "pulled buffer %s (%s%s), %.1f um from driver %s (%s), slew %.3f ns, slack %.3f ns at slow" \
      $bname $master [expr {$size < $min_size ? " to $min_cell" : ""}] $away $name \
      [[$inst getMaster] getName] $slew $slack]
  }
  puts "pulled buffers: $pulled of $buffers placed buffers"
}

# Hold cells off failing setup paths
# Hold repair at the tree stage and at global route works on estimated
# wires, and some of its delay cells end up on paths that miss setup after
# routing while the hold they bought is no longer needed. In a trial on the
# twelfth run's routed database, hold47792 (sg13g2_dlygate4sd3_1, 0.711 ns
# at slow) stood on the one failing path, with 0.467 ns of hold through it
# at fast against its own 0.264 ns there. A delay cell named by hold repair
# (holdN, hold_delay_N) whose output has less than setup_limit of setup
# slack at slow becomes the plain buffer cell where the worst hold slack
# through it less its whole delay keeps hold_margin at the slow and the
# fast corner alike: in the functional paths and the scan paths within one
# clock (scan_en free), read in this session, and in shift mode's paths
# between clocks, read before the ECO by eco_shift_hold.tcl in a session of
# its own (hold_cell_margins, written to shift_file). Timing there is not
# updated by the swaps here, so that file gives each cell's worst
# shift-mode hold path with the delay of every hold-repair delay cell on it,
# and a cell's shift-mode margin here is that path's slack less its own
# delay and that of each cell on the path swapped before it or no longer a
# delay cell (the ECO's setup sizing turns some into sg13g2_buf_1). That
# trial judged the
# functional constraints alone and swapped seven cells on the path from
# u_ring_node.request_address into u_reg_file.reply_data, which only shift
# mode times for hold, and sign-off's shift mode then missed hold by
# 0.121 ns at fast on 17 endpoints. The cell keeps its nets, so only its
# own wires are routed again; remove_buffers refuses delay cells
# (RSZ-0097). One cell at a time, worst setup first, so that a chain of
# them is judged as it shrinks.

# A hold-repair delay cell's name and master
proc hold_repair_cell {inst} {
  return [expr {[regexp {^hold(_delay_)?[0-9]+$} [$inst getName]] \
                  && [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]
}

# Worst hold path through a cell's output at one scene: its slack and the
# delay of each hold-repair delay cell on it, the cell's own included, as
# {slack {cell delay ...}}; "none" where no hold path runs through it
proc hold_cell_path {name scene} {
  set paths [find_timing_paths -path_delay min -scenes $scene -through [get_pins $name/X] \
               -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  set block [ord::get_db_block]
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set inputs [dict create]
  set delays [dict create]
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    set slash [string last / $pin_name]
    if {$slash < 0} {
      continue
    }
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set port [string range $pin_name [expr {$slash + 1}] end]
    if {$inst_name ne $name && ([set inst [$block findInst $inst_name]] eq "NULL" \
                                  || ![hold_repair_cell $inst])} {
      continue
    }
    if {$port eq "A"} {
      dict set inputs $inst_name [get_property $point arrival]
    } elseif {$port eq "X" && [dict exists $inputs $inst_name]} {
      dict set delays $inst_name \
        [format %.4f [expr {[get_property $point arrival] - [dict get $inputs $inst_name]}]]
    }
  }
  if {![dict exists $delays $name] || $slack eq ""} {
    error "hold_cell_path: no arrival or slack at $name on its own hold path at $scene"
  }
  return [list [format %.4f $slack] $delays]
}

# Hold left on a cell's worst hold path once the cell and every cell of
# spent (a list of names) on that path lose their whole delay; "none" where
# no hold path runs through it
proc hold_path_left {entry name spent} {
  if {$entry eq "none"} {
    return none
  }
  lassign $entry slack delays
  set left $slack
  dict for {cell delay} $delays {
    if {$cell eq $name || $cell in $spent} {
      set left [expr {$left - $delay}]
    }
  }
  return [format %.4f $left]
}

# Every hold-repair delay cell with its worst hold path at slow and at fast
# under the constraints loaded, one line each: name, then for slow and for
# fast the path's slack and the hold-repair delay cells on it with their
# delays (hold_cell_path), as Tcl lists
proc hold_cell_margins {file} {
  set channel [open $file w]
  puts $channel "# Hold-repair delay cells: name, then at slow and at fast the worst hold path through each, {slack {cell delay ...}} in ns, or none (hold_cell_margins in flow/eco_procs.tcl)"
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![hold_repair_cell $inst]} {
      continue
    }
    set name [$inst getName]
    puts $channel [list $name [hold_cell_path $name slow] [hold_cell_path $name fast]]
    incr count
  }
  close $channel
  puts "hold cell margins: $count delay cells written to $file"
}

proc fast_hold_cells {setup_limit hold_margin cell shift_file} {
  set block [ord::get_db_block]
  set shift [dict create]
  set channel [open $shift_file r]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {[catch {llength $line} words] || $words != 3} {
      error "fast_hold_cells: line not understood in $shift_file: $line"
    }
    foreach entry [lrange $line 1 2] {
      if {$entry ne "none" && ([llength $entry] != 2 || ![string is double -strict [lindex $entry 0]])} {
        error "fast_hold_cells: path not understood in $shift_file: $line"
      }
    }
    dict set shift [lindex $line 0] [lrange $line 1 2]
  }
  close $channel
  set candidates {}
  foreach inst [$block getInsts] {
    if {![hold_repair_cell $inst]} {
      continue
    }
    set name [$inst getName]
    set setup [get_property [get_pins $name/X] slack_max]
    if {$setup ne "" && $setup < $setup_limit} {
      if {![dict exists $shift $name]} {
        error "fast_hold_cells: $name has no shift-mode margin in $shift_file"
      }
      lappend candidates [list $setup $name]
    }
  }
  unset_case_analysis [get_ports scan_en]
  set swapped 0
  set swapped_names {}
  foreach entry [lsort -real -index 0 $candidates] {
    lassign $entry setup name
    set keep 0
    set worst {}
    set shift_left {}
    foreach scene {slow fast} {
      set left [hold_path_left [hold_cell_path $name $scene] $name {}]
      lappend worst $left
      if {$left eq "none" || $left < $hold_margin} {
        set keep 1
      }
    }
    foreach path_entry [dict get $shift $name] {
      # Cells of the path that earlier steps of the ECO made faster or
      # removed (the setup sizing takes delay cells for buffers) have
      # spent their delay too
      set spent $swapped_names
      if {$path_entry ne "none"} {
        foreach other [dict keys [lindex $path_entry 1]] {
          set inst [$block findInst $other]
          if {$inst eq "NULL" || ![hold_repair_cell $inst]} {
            lappend spent $other
          }
        }
      }
      set left [hold_path_left $path_entry $name $spent]
      lappend shift_left $left
      if {$left ne "none" && $left < $hold_margin} {
        set keep 1
      }
    }
    if {$keep} {
      puts "hold cell $name kept: setup [format %.3f $setup] ns; hold less its delay $worst ns, shift mode $shift_left ns, at slow and fast"
      continue
    }
    set master [[[$block findInst $name] getMaster] getName]
    if {![replace_cell $name $cell]} {
      error "fast_hold_cells: $cell does not replace $name ($master)"
    }
    incr swapped
    lappend swapped_names $name
    puts [format "hold cell %s (%s) now %s: setup %.3f ns at slow; hold less its delay %s ns, shift mode %s ns, at slow and fast" \
      $name $master $cell $setup $worst $shift_left]
  }
  set_case_analysis 0 [get_ports scan_en]
  puts "hold cells made fast: $swapped of [llength $candidates] on paths under $setup_limit ns of setup slack"
}
