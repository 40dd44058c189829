source flow/kamchatka_lane/eco.tcl
