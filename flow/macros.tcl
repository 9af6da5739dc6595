# SRAM rows, sourced by floorplan.tcl
#
# The decoder view owns the south channel and the encoder view the north
# channel, and every SRAM faces the channel of the logic that reads it. IHP
# SRAMs have all their pins on the bottom edge, so R0 faces them south and MX
# north. Both keep the Metal4 supply pins upright under the Metal5 straps.
#
# Rows B and B' stand back to back as one barrier between the channels, each
# row B' macro on its row B partner. The SRAMs block Metal2 and Metal4 over
# their whole area, so the barrier keeps clear of the west and east core
# edges. A macro flush with one of them sent every wire that had to pass it
# round through the pad ring, which has no routing capacity. The barrier's
# free width is shared 1 : 2 : 1 as west lane, middle gap and east lane.
#
# Positions follow the core and macro sizes, and the script stops when a
# lane would fall under 100 um.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# SRAM of a wrapper instance, by its place in the hierarchy
proc sram_of_wrapper {block wrapper} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${wrapper}.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# Macro sizes
set width [dict create]
set height [dict create]
foreach wrapper {u_ctx_dec u_ctx_enc u_ctx_init u_mv_orig u_mv_rew u_nbr_orig u_nbr_rew u_syn_0 u_syn_1} {
  set master [[sram_of_wrapper $block $wrapper] getMaster]
  dict set width $wrapper [expr {[$master getWidth] / double($dbu)}]
  dict set height $wrapper [expr {[$master getHeight] / double($dbu)}]
}
proc size_max {sizes wrappers} {
  set largest 0.0
  foreach wrapper $wrappers {
    set largest [expr {max($largest, [dict get $sizes $wrapper])}]
  }
  return $largest
}

# Barrier: west lane, nbr stack, middle gap, syn stack, east lane
# The pitch of the stack is the partner's height plus a gap that leaves no
# whole row between the two macros once the rows are cut with their halo.
set stack_gap 6.0
set barrier_free [expr {$core_width - [dict get $width u_nbr_orig] - [dict get $width u_syn_1]}]
set lane [snap [expr {$barrier_free / 4}] 0.48]
if {$lane < 100.0} {
  error [format "rows B and B' leave lanes of %.1f um on a %.1f um core, under 100 um" $lane $core_width]
}
set nbr_x $lane
set syn_x [snap [expr {$core_width - $lane - [dict get $width u_syn_1]}] 0.48]

# Heights: south channel share, row B, stacked row B'
set south_share 0.45
set row_a [size_max $height {u_ctx_dec u_mv_orig u_syn_0}]
set row_c [size_max $height {u_ctx_init u_ctx_enc}]
set barrier [expr {[dict get $height u_syn_1] + $stack_gap + [dict get $height u_mv_rew]}]
set channels [expr {$core_height - $row_a - $row_c - $barrier - 2 * $stack_gap}]
set row_b_y [snap [expr {$row_a + $south_share * $channels}] 3.78]
set nbr_rew_y [snap_up [expr {$row_b_y + [dict get $height u_nbr_orig] + $stack_gap}] 3.78]
set mv_rew_y [snap_up [expr {$row_b_y + [dict get $height u_syn_1] + $stack_gap}] 3.78]
puts [format "SRAM rows: south channel %.1f um, north channel %.1f um, barrier lanes %.1f um, middle gap %.1f um" \
  [expr {$row_b_y - $row_a}] [expr {$core_height - $row_c - $mv_rew_y - [dict get $height u_mv_rew]}] \
  $lane [expr {$syn_x - $nbr_x - [dict get $width u_nbr_orig]}]]

# Row A: u_mv_orig centred between u_ctx_dec and u_syn_0
set mv_orig_x [snap [expr {([dict get $width u_ctx_dec] + $syn_x - [dict get $width u_mv_orig]) / 2}] 0.48]
if {$mv_orig_x < [dict get $width u_ctx_dec] || $mv_orig_x + [dict get $width u_mv_orig] > $syn_x} {
  error "row A does not fit a core of $core_width um"
}

# Row C: u_ctx_enc against the reserved corner
set ctx_enc_x [expr {$core_width - $corner_size - [dict get $width u_ctx_enc]}]
if {$ctx_enc_x < [dict get $width u_ctx_init]} {
  error "row C does not fit a core of $core_width um"
}

set mv_rew_x [snap [expr {$syn_x + ([dict get $width u_syn_1] - [dict get $width u_mv_rew]) / 2}] 0.48]

set sram_rows [list \
  u_ctx_dec  0          0          MX \
  u_mv_orig  $mv_orig_x 0          MX \
  u_syn_0    $syn_x     0          MX \
  u_nbr_orig $nbr_x     $row_b_y   R0 \
  u_syn_1    $syn_x     $row_b_y   R0 \
  u_nbr_rew  $nbr_x     $nbr_rew_y MX \
  u_mv_rew   $mv_rew_x  $mv_rew_y  MX \
  u_ctx_init 0          north      R0 \
  u_ctx_enc  $ctx_enc_x north      R0 \
]

foreach {wrapper x y orient} $sram_rows {
  set inst [sram_of_wrapper $block $wrapper]
  set master [$inst getMaster]
  if {$y eq "north"} {
    set y [expr {$core_height - [dict get $height $wrapper]}]
  }
  set x_dbu [expr {[$core xMin] + round($x * $dbu)}]
  set y_dbu [expr {[$core yMin] + round($y * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $x_dbu $y_dbu
  # setLocation places the origin; move the box so that its lower left corner lands there
  set box [$inst getBBox]
  $inst setLocation [expr {2 * $x_dbu - [$box xMin]}] [expr {2 * $y_dbu - [$box yMin]}]
  $inst setPlacementStatus FIRM
  puts [format "%-10s %-32s %-3s x %8.3f y %8.3f" $wrapper [$master getName] $orient $x $y]
}
