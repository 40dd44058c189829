source flow/kamchatka_lane/setup.tcl
dict set sdc func tests/cases/flow_unconstrained_output/func.sdc
