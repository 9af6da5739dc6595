# Scan chains, sourced by place.tcl after global placement
#
# Four chains of equal length are stitched through every scan flop in
# placement order. Chain 0 starts with the ring_clk registers, the core_clk
# registers fill the middle of every chain, and the io_clk registers end
# them. The scan data pins are timed whatever scan_en is, so every hop
# between domains (ring_clk to core_clk, core_clk to io_clk) falls under the
# crossing bounds of the functional SDC, and scan_out leaves from io_clk
# registers, which meet the pads' board load within half an io_clk period. At
# each hop a lockup latch (sg13g2_dllrq_1) on the launching register's clock
# holds the bit for half a cycle. Each chain ends on an io_clk flop that has
# a reset and is not the first stage of a synchroniser, so that scan_out is
# known from reset on and no crossing ends at a pad.

set chain_count 4
set band_height 60.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core side of a pad, found through its port
proc pad_iterm {block port pin} {
  set bterm [$block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [$inst findITerm $pin]
    }
  }
  error "no pad on port $port"
}

set scan_enable [[pad_iterm $block scan_en p2c] getNet]

# Scan flops by clock domain
set registers [dict create]
foreach domain {ring_clk io_clk core_clk} {
  dict set registers $domain {}
}
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]]
  if {[llength $clocks] != 1 || ![dict exists $registers $clocks]} {
    error "[$inst getName] is clocked by '$clocks'"
  }
  dict lappend registers $clocks $inst
  dict set clock_of $inst $clocks
}

# First stage of a synchroniser: nothing of its own clock reaches its D,
# only another domain or a constant (a reset synchroniser's tied input)
proc synchroniser_stage {inst clock} {
  set paths [find_timing_paths -to [get_pins [$inst getName]/D] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1
  }
  foreach path $paths {
    set start_clock [get_property $path startpoint_clock]
    if {$start_clock eq "" || [get_name $start_clock] ne $clock} {
      return 1
    }
  }
  return 0
}

# A flop has a reset when its RESET_B is driven by logic, not by a tie cell
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Placement order: bands of rows, west to east and back
# lsort is stable, so sorting by the secondary key first and then by band keeps
# the order along each band.
proc serpentine {insts band_height dbu} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set by_along [lsort -integer -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $by_along] {lindex $entry 2}]
}

set ring_registers [serpentine [dict get $registers ring_clk] $band_height $dbu]
set io_registers [serpentine [dict get $registers io_clk] $band_height $dbu]
set core_registers [serpentine [dict get $registers core_clk] $band_height $dbu]

# One io_clk flop with a reset, outside any synchroniser, ends each chain
set io_ends {}
foreach inst $io_registers {
  if {[llength $io_ends] < $chain_count && [has_reset $inst] && ![synchroniser_stage $inst io_clk]} {
    lappend io_ends $inst
  }
}
if {[llength $io_ends] < $chain_count} {
  error "only [llength $io_ends] io_clk flops can end a chain"
}
set io_registers [lmap inst $io_registers {
  if {[lsearch -exact $io_ends $inst] >= 0} continue
  set inst
}]
set total [expr {[llength $ring_registers] + [llength $io_registers] + [llength $io_ends] \
  + [llength $core_registers]}]
set chains {}
set core_taken 0
set io_taken 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
  set head {}
  if {$chain == 0} {
    set head $ring_registers
  }
  set io_share [expr {($chain + 1) * [llength $io_registers] / $chain_count - $io_taken}]
  set tail [lrange $io_registers $io_taken [expr {$io_taken + $io_share - 1}]]
  lappend tail [lindex $io_ends $chain]
  incr io_taken $io_share
  set core_share [expr {$length - [llength $head] - [llength $tail]}]
  if {$core_share < 1 || [llength $tail] < 1} {
    error "chain $chain would miss core_clk or io_clk registers"
  }
  set middle [lrange $core_registers $core_taken [expr {$core_taken + $core_share - 1}]]
  incr core_taken $core_share
  lappend chains [concat $head $middle $tail]
}

# Cell masters for the lockup latches
set db [ord::get_db]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]

# Stitching
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  set previous_net [[pad_iterm $block "scan_in\[$chain\]" p2c] getNet]
  set previous_clock ""
  set previous_clock_net ""
  set index 0
  foreach inst $members {
    set clock [dict get $clock_of $inst]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      lassign [$previous_inst getLocation] x y
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$index"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain}_$index"]
      set latch_out [odb::dbNet_create $block "scan_lockup_q_${chain}_$index"]
      set tie_out [odb::dbNet_create $block "scan_lockup_high_${chain}_$index"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect $previous_clock_net
      [$latch findITerm RESET_B] connect $tie_out
      [$tie findITerm L_HI] connect $tie_out
      [$latch findITerm Q] connect $latch_out
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set previous_net $latch_out
      incr lockups
    }
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $scan_enable
    set previous_net [[$inst findITerm Q] getNet]
    set previous_clock $clock
    set previous_clock_net [[$inst findITerm CLK] getNet]
    set previous_inst $inst
    incr index
  }

  # The chain's end replaces the tie-off that the RTL gives scan_out
  set out_iterm [pad_iterm $block "scan_out\[$chain\]" c2p]
  set tied_net [$out_iterm getNet]
  $out_iterm disconnect
  $out_iterm connect $previous_net
  if {$tied_net ne "NULL" && [llength [$tied_net getITerms]] == 1} {
    set tie_cell [[lindex [$tied_net getITerms] 0] getInst]
    if {[[$tie_cell getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy $tie_cell
      odb::dbNet_destroy $tied_net
    }
  }
  puts [format "scan chain %d: %d flops, from scan_in\[%d\] to scan_out\[%d\], ends on %s" \
    $chain [llength $members] $chain $chain [[lindex $members end] getName]]
}
puts "scan chains: $total flops, $lockups lockup latches"
