read_db $::env(EQUIV_ODB)

# cells without logic: fillers, taps, decaps and antenna diodes
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    set type [$master getType]
    if {$signals == 0 || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
