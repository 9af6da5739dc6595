# Abstract, netlists and corner parasitics of coot_trx for the hand-off,
# from the final database in VIEWS_BUILD

set flow_dir $::env(FLOW_DIR)
set build $::env(VIEWS_BUILD)
set views $build/views

read_db $build/6_final.odb

# Abstract
write_abstract_lef $views/coot_trx.lef

# Netlists
write_verilog -include_pwr_gnd $views/coot_trx_physical.v

# Physical-only masters: fill, decap, antenna diodes, pad fillers and
# corners, bond pads
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(CORE_(SPACER|ANTENNACELL|WELLTAP)|ENDCAP|PAD_SPACER|COVER)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/coot_trx.v

# Parasitics by corner
# The typical extraction of the final stage is scaled as finish.tcl scales
# it. Only ::wire_scale is wanted from wire_rc.tcl, so it is given no
# corners to set. A header other than "*C_UNIT 1 PF" would pass sed
# unchanged, so the scaled line is looked for afterwards.
set ::wire_rc_corners {}
source $flow_dir/wire_rc.tcl
foreach corner {slow typ fast} {
  set scale 1
  if {[dict exists $::wire_scale $corner]} {
    set scale [dict get $::wire_scale $corner]
  }
  set spef $views/coot_trx_$corner.spef
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $build/6_final.spef > $spef
  if {[catch {exec grep -m 1 -x "\\*C_UNIT $scale PF" $spef}]} {
    error "$spef has no C_UNIT line of $scale PF"
  }
  puts "parasitics $corner: C_UNIT $scale PF"
}
