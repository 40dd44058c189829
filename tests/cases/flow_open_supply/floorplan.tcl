source flow/kamchatka_lane/floorplan.tcl

set first [lindex [[ord::get_db_block] getInsts] 0]
[$first findITerm VDD] disconnect
