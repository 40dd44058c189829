source flow/kamchatka_lane/setup.tcl
set budget_file tests/cases/budget_first_set/budget.sdc
