# Hook ahead of global placement: the parser's copies beside the tl_rx pins, and the clock
# generator at the spine's south end, both held fixed through placement.
source [file join [file dirname [info script]] parser_place.tcl]
source [file join [file dirname [info script]] clock_gen_place.tcl]
