# Pad cells, bond pads and ports of a database, one record a line, for pad_list.py

read_db $::env(PAD_LIST_DATABASE)
set block [ord::get_db_block]
set out [open $::env(PAD_LIST_DUMP) w]

set die [$block getDieArea]
puts $out [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]] "\t"]

# Pad cells and bond pads with their pins' nets
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master] && $master ne "bondpad_70x70"} {
    continue
  }
  set box [$inst getBBox]
  puts $out [join [list inst [$inst getName] $master [$inst getOrient] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $out [join [list pin [$inst getName] [[$iterm getMTerm] getName] $net_name] "\t"]
  }
}

# Ports
foreach bterm [$block getBTerms] {
  puts $out [join [list port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]] "\t"]
}

puts $out end
close $out
