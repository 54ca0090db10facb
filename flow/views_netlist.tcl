read_db $::env(DATABASE)

# masters without a signal pin: taps, fillers and decaps
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(TIMED_NETLIST)
write_verilog -include_pwr_gnd $::env(LVS_NETLIST)
