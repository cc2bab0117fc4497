read_db $::env(FLUSH_DB)
write_verilog $::env(FLUSH_NETLIST)

# masters without signal pins
set stubs [open $::env(FLUSH_STUBS) w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      puts $stubs [$master getName]
    }
  }
}
close $stubs
