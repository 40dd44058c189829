source flow/kamchatka_lane/floorplan.tcl
