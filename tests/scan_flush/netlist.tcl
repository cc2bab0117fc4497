# usage: FLUSH_DB=db.odb FLUSH_NETLIST=out.v FLUSH_STUBS=names.txt openroad -no_init -exit netlist.tcl

read_db $::env(FLUSH_DB)
write_verilog $::env(FLUSH_NETLIST)

# masters without a signal pin (taps, fillers, decaps) get empty models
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
