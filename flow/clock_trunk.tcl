# core_clk trunk and H-tree, sourced by cts.tcl
#
# A trunk of sg13g2_buf_16 runs from the core_clk pad to the core's centre,
# and an H-tree of four levels spreads it to 16 nodes, one at the centre of
# each cell of a 4 x 4 grid over the core. Every branch of one level has the
# same wire length and the same buffer. Each node drives up to four register
# taps and four gate taps, one of each kind for every quarter of its cell,
# placed at the centre of the sinks that it drives. The tree builder is then
# asked for the trees below the taps alone, so the clock gates get shallower
# trees of their own and the balancing puts them at the depth of the
# registers.

set clock_buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set clock_tree_levels 4
set clock_trunk_step 600.0

proc clock_trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master $::clock_buffer_master
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Sinks of the pad's net
# Each register, latch and clock gate is filed under its cell of an 8 x 8
# grid, a quarter of a node's cell. The SRAM clock pins are already off the
# net.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set grid [expr {2 << ($clock_tree_levels / 2)}]

set pad_net ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set pad [$iterm getInst]
    set pad_net [[$pad findITerm p2c] getNet]
  }
}
set tap_sinks [dict create]
foreach iterm [$pad_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set column [expr {min($grid - 1, max(0, int(floor(($x - $core_x) / $core_width * $grid))))}]
  set row [expr {min($grid - 1, max(0, int(floor(($y - $core_y) / $core_height * $grid))))}]
  set kind [expr {[string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]] ? "gate" : "register"}]
  dict lappend tap_sinks "$column $row $kind" [list $iterm $x $y]
}
dict for {key sinks} $tap_sinks {
  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
}

# Reserved corner
# A node that falls in the northeast corner moves west out of it, since
# the corner holds no cell and no wire.
set reserved_x [expr {$core_x + $core_width - 300.0}]
set reserved_y [expr {$core_y + $core_height - 300.0}]

# Trunk
# The pad stands above the ctx_init SRAM, so the trunk starts below that
# macro and runs south and then east to the centre. Its buffers stand up to
# 600 um apart: a sg13g2_buf_16 drives that much wire with a sharp edge,
# and each buffer saved takes about 0.15 ns off the insertion delay.
set centre_x [expr {$core_x + $core_width / 2}]
set centre_y [expr {$core_y + $core_height / 2}]
set pad_box [$pad getBBox]
set start_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0 / $dbu}]
set start_y 2390.0
set south [expr {$start_y - $centre_y}]
set east [expr {$centre_x - $start_x}]
set steps [expr {int(ceil(($south + $east) / $clock_trunk_step))}]
set net $pad_net
for {set step 0} {$step <= $steps} {incr step} {
  set distance [expr {($south + $east) * $step / $steps}]
  if {$distance <= $south} {
    set x $start_x
    set y [expr {$start_y - $distance}]
  } else {
    set x [expr {$start_x + $distance - $south}]
    set y $centre_y
  }
  set net [clock_trunk_buffer clock_trunk_$step $x $y $net]
}
puts [format "core_clk trunk: %d buffers over %.0f um" [expr {$steps + 1}] [expr {$south + $east}]]

# H-tree
# The first level branches north and south from the centre, along a column
# that no SRAM crosses, and the levels then alternate. Vertical branches
# must not cross an SRAM, which blocks Metal2 to Metal4, so the router would
# take them round it. A branch with no sink below it is not built.
proc clock_htree {level column row columns rows x y width height input sinks} {
  if {$level == $::clock_tree_levels} {
    return [clock_taps $column $row $columns $rows $x $y $input $sinks]
  }
  set built 0
  foreach side {0 1} {
    if {$level % 2 == 1} {
      set child_x [expr {$x + ($side - 0.5) * $width / 2}]
      set child_y $y
      set child_width [expr {$width / 2}]
      set child_height $height
      set child_column [expr {$column + $side * $columns / 2}]
      set child_row $row
      set child_columns [expr {$columns / 2}]
      set child_rows $rows
    } else {
      set child_x $x
      set child_y [expr {$y + ($side - 0.5) * $height / 2}]
      set child_width $width
      set child_height [expr {$height / 2}]
      set child_column $column
      set child_row [expr {$row + $side * $rows / 2}]
      set child_columns $columns
      set child_rows [expr {$rows / 2}]
    }
    set has_sinks 0
    dict for {key members} $sinks {
      lassign $key sink_column sink_row
      if {$sink_column >= $child_column && $sink_column < $child_column + $child_columns &&
          $sink_row >= $child_row && $sink_row < $child_row + $child_rows} {
        set has_sinks 1
        break
      }
    }
    if {!$has_sinks} {
      continue
    }
    if {$child_x > $::reserved_x - 25.0 && $child_y > $::reserved_y - 25.0} {
      set child_x [expr {$::reserved_x - 25.0}]
    }
    set net [clock_trunk_buffer "clock_htree_[expr {$level + 1}]_${child_column}_$child_row" $child_x $child_y $input]
    incr built [clock_htree [expr {$level + 1}] $child_column $child_row $child_columns $child_rows \
      $child_x $child_y $child_width $child_height $net $sinks]
  }
  return $built
}

# Taps of a node
# Each tap stands at the centre of its sinks, which lie on rows, so the tap
# lands where its wires are short and no macro lies under it.
proc clock_taps {column row columns rows x y input sinks} {
  set built 0
  for {set sink_column $column} {$sink_column < $column + $columns} {incr sink_column} {
    for {set sink_row $row} {$sink_row < $row + $rows} {incr sink_row} {
      foreach kind {register gate} {
        set key "$sink_column $sink_row $kind"
        if {![dict exists $sinks $key]} {
          continue
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach sink [dict get $sinks $key] {
          set sum_x [expr {$sum_x + [lindex $sink 1]}]
          set sum_y [expr {$sum_y + [lindex $sink 2]}]
        }
        set count [llength [dict get $sinks $key]]
        set name [expr {$kind eq "register" ? "clock_tap" : "clock_gate_tap"}]_${sink_column}_$sink_row
        set net [clock_trunk_buffer $name [expr {$sum_x / $count}] [expr {$sum_y / $count}] $input]
        foreach sink [dict get $sinks $key] {
          [lindex $sink 0] connect $net
        }
        lappend ::clock_tap_nets [$net getName]
        incr built
      }
    }
  }
  return $built
}

set clock_tap_nets {}
set taps [clock_htree 0 0 0 $grid $grid $centre_x $centre_y $core_width $core_height $net $tap_sinks]
puts "core_clk H-tree: [llength [get_cells clock_htree_*]] branch buffers, $taps taps"
