source flow/kamchatka_lane/setup.tcl
