source flow/kamchatka_lane/setup.tcl
set budget_file tests/cases/eco_miss/budget.sdc
