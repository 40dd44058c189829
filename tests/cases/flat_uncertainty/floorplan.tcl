source flow/kamchatka/floorplan.tcl
