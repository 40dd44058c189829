source flow/kamchatka_lane/clock.tcl
