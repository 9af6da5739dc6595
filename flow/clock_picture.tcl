# Picture of the core_clk trunk, H-tree and taps as SVG. Runs in build/flow.
# CLOCK_PICTURE_DB names the database and CLOCK_PICTURE_SVG the output.

read_db $::env(CLOCK_PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set scale [expr {900.0 / [$die dx]}]
set height [expr {[$die dy] * $scale}]

proc svg_x {value} {
  return [format %.1f [expr {$value * $::scale}]]
}
proc svg_y {value} {
  return [format %.1f [expr {$::height - $value * $::scale}]]
}
proc svg_box {box style} {
  return [format {<rect x="%s" y="%s" width="%.1f" height="%.1f" %s/>} [svg_x [$box xMin]] [svg_y [$box yMax]] \
    [expr {([$box xMax] - [$box xMin]) * $::scale}] [expr {([$box yMax] - [$box yMin]) * $::scale}] $style]
}
# Lines go as thin rectangles, since ImageMagick's renderer draws every
# stroke black
proc svg_line {x0 y0 x1 y1 colour width} {
  set left [expr {min([svg_x $x0], [svg_x $x1]) - $width / 2.0}]
  set top [expr {min([svg_y $y0], [svg_y $y1]) - $width / 2.0}]
  set line_width [expr {abs([svg_x $x1] - [svg_x $x0]) + $width}]
  set line_height [expr {abs([svg_y $y1] - [svg_y $y0]) + $width}]
  return [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s"/>} $left $top $line_width $line_height $colour]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set svg [open $::env(CLOCK_PICTURE_SVG) w]
puts $svg [format {<svg xmlns="http://www.w3.org/2000/svg" width="900" height="%.0f">} $height]
puts $svg [format {<rect width="900" height="%.0f" fill="white"/>} $height]
puts $svg [svg_box $die {fill="none" stroke="black"}]
puts $svg [svg_box [$block getCoreArea] {fill="none" stroke="gray"}]

# Sinks and macros
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master]} {
    puts $svg [svg_box [$inst getBBox] {fill="#dddddd" stroke="#888888"}]
  } elseif {[regexp {^sg13g2_(s?df|dl|slgcp)} $master]} {
    lassign [centre $inst] x y
    puts $svg [format {<rect x="%s" y="%s" width="1" height="1" fill="#bbbbbb"/>} [svg_x $x] [svg_y $y]]
  }
}

# Trunk, H-tree and taps
# Each net of the designed tree is drawn from its driver to every load:
# trunk red, H-tree blue, register taps green, gate taps purple.
foreach {pattern colour width} {clock_trunk_* "#d62728" 3 clock_htree_* "#1f77b4" 2 clock_tap_* "#2ca02c" 0 clock_gate_tap_* "#9467bd" 0} {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    lassign [centre $inst] x y
    set net [[$inst findITerm X] getNet]
    if {$width > 0} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [centre [$iterm getInst]] load_x load_y
        puts $svg [svg_line $x $y $load_x $y $colour $width]
        puts $svg [svg_line $load_x $y $load_x $load_y $colour $width]
      }
    }
    puts $svg [format {<circle cx="%s" cy="%s" r="4" fill="%s"/>} [svg_x $x] [svg_y $y] $colour]
  }
}
puts $svg "</svg>"
close $svg
