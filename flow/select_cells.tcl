# Cells of the decoder's ctx_select for its placement fence, by name and by connectivity

proc select_cells {block prefix exclude} {
  set members [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first $prefix $name] == 0 && [string first $exclude $name] != 0} {
      dict set members $inst 1
    }
  }
  set registers [dict size $members]

  # Logic driven only by the group
  set queue [dict keys $members]
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach load [$net getITerms] {
          set candidate [$load getInst]
          if {[dict exists $members $candidate] || ![logic_cell $candidate]} {
            continue
          }
          set own 1
          foreach input [$candidate getITerms] {
            if {![$input isInputSignal] || [set input_net [$input getNet]] eq "NULL"} {
              continue
            }
            set driver [$input_net getFirstOutput]
            if {$driver eq "NULL" || [dict exists $members [$driver getInst]]} {
              continue
            }
            if {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
              set own 0
              break
            }
          }
          if {$own} {
            dict set members $candidate 1
            lappend next $candidate
          }
        }
      }
    }
    set queue $next
  }
  set driven [expr {[dict size $members] - $registers}]

  # Logic that drives only the group
  set queue [dict keys $members]
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set candidate [$driver getInst]
        if {[dict exists $members $candidate] || ![logic_cell $candidate]} {
          continue
        }
        set own 1
        foreach output [$candidate getITerms] {
          if {![$output isOutputSignal] || [set output_net [$output getNet]] eq "NULL"} {
            continue
          }
          if {[llength [$output_net getBTerms]] > 0} {
            set own 0
            break
          }
          foreach load [$output_net getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
              set own 0
              break
            }
          }
        }
        if {$own} {
          dict set members $candidate 1
          lappend next $candidate
        }
      }
    }
    set queue $next
  }
  set feeding [expr {[dict size $members] - $registers - $driven}]
  puts "ctx_select: $registers registers, $driven cells driven only by them, $feeding feeding only them"
  return [dict keys $members]
}

proc logic_cell {inst} {
  set master [$inst getMaster]
  if {![$master isCore]} {
    return 0
  }
  return [expr {![regexp {^sg13g2_(s?df|dl|lgcp|slgcp|tie|fill|decap|antenna)} [$master getName]]}]
}

