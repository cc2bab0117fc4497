read_db $::env(FLUSH_DB)
set block [ord::get_db_block]

# chain members
set file [open $::env(FLUSH_CHAINS)]
while {[gets $file line] >= 0} {
  set words [split [string trim $line]]
  if {[lindex $words 0] eq "chain"} {
    set chain [lindex $words 1]
    set flops($chain) {}
  } elseif {[llength $words] == 1 && ![string match #* $line] && [lindex $words 0] ne ""} {
    lappend flops($chain) [lindex $words 0]
  }
}
close $file

proc scan_input {chain position} {
  set name [lindex $::flops($chain) $position]
  set inst [[ord::get_db_block] findInst $name]
  if {$name eq "" || $inst eq "NULL"} {
    error "break: no flip-flop $position in chain $chain"
  }
  return [$inst findITerm SI]
}

# breaks
foreach action [split $::env(FLUSH_BREAK) ,] {
  set words [string trim $action]
  switch [lindex $words 0] {
    swap {
      lassign $words - first_chain first_position second_chain second_position
      set first [scan_input $first_chain $first_position]
      set second [scan_input $second_chain $second_position]
      set first_net [$first getNet]
      set second_net [$second getNet]
      $first disconnect
      $second disconnect
      $first connect $second_net
      $second connect $first_net
      puts "break: swapped SI of [[$first getInst] getName] and [[$second getInst] getName]"
    }
    tie {
      lassign $words - chain position
      set input [scan_input $chain $position]
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] "flush_tie_$chain"]
      set net [odb::dbNet_create $block "flush_tie_net_$chain"]
      [$tie findITerm L] connect $net
      $input disconnect
      $input connect $net
      puts "break: tied SI of [[$input getInst] getName] low"
    }
    default {
      error "break: action not understood: $action"
    }
  }
}

write_db $::env(FLUSH_BROKEN)
