# In the shift mode, test_mode holds every clock gate's SE pin at 1, and OpenSTA then passes no
# rising edge through the kit's clock gate (ICGx1), so every register behind a gate is left
# untimed: on the slice's final netlist, 38,521 endpoints were unconstrained in shift, and none
# once the gates' SE pins were left free. This moves the case analysis from the port onto each
# leaf load of the port's buffer tree, inverters counted, except the clock gates' SE pins, which
# stay free. A gate with a free SE and a free enable passes the clock, as the forced gate does.
# sign-off times these registers by its own means and does not read this file.
#
# free_test_enable PORT returns {gates held}: how many SE pins were left free and how many
# other pins took the port's value. It fails where the port has no case analysis or reaches no
# clock gate, so that a session never goes on believing it timed the gated registers.
proc free_test_enable {port_name} {
  set port [get_ports -quiet $port_name]
  if {$port eq ""} { error "free_test_enable: no port $port_name" }
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value ni {0 1}} { error "free_test_enable: $port_name has no case analysis" }
  set net [sta::find_net $port_name]
  if {$net eq "NULL"} { error "free_test_enable: no net $port_name" }
  set stack [list [list $net $value]]
  set held {}
  set gates 0
  set seen [dict create]
  while {[llength $stack]} {
    lassign [lindex $stack end] net value
    set stack [lrange $stack 0 end-1]
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_leaf] || ![$pin is_load]} continue
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set inst [$pin instance]
      set cell [$inst liberty_cell]
      set ref [expr {$cell eq "NULL" ? "" : [$cell name]}]
      if {[string match BUF* $ref] || [string match INV* $ref]} {
        set next [expr {[string match INV* $ref] ? 1 - $value : $value}]
        set outs [$inst pin_iterator]
        while {[$outs has_next]} {
          set out [$outs next]
          if {[$out is_driver] && [$out net] ne "NULL"} { lappend stack [list [$out net] $next] }
        }
        $outs finish
      } elseif {[string match ICG* $ref] && [$pin port_name] eq "SE"} {
        incr gates
      } else {
        lappend held [list $name $value]
      }
    }
    $pins finish
  }
  if {$gates == 0} { error "free_test_enable: $port_name reaches no clock gate's SE pin" }
  unset_case_analysis $port
  foreach entry $held {
    lassign $entry name value
    set_case_analysis $value [get_pins $name]
  }
  return [list $gates [llength $held]]
}
