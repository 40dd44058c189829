source flow/kamchatka_lane/setup.tcl
dict set sdc shift tests/cases/scan_enable_held/shift.sdc
