source flow/kamchatka/clock.tcl
