if {![info exists ::env(DATABASE)] || ![info exists ::env(NETLIST)]} {
  error "DATABASE and NETLIST must be set"
}
read_db $::env(DATABASE)

# Taps, fillers and decaps have no signal pin and no cell model, so they stay out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
