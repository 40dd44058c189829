source flow/kamchatka_lane/setup.tcl
dict set sdc func tests/cases/flow_unmatched_name/func.sdc
