# the lane's budget with its data inputs arriving 12 ns after the edge, later
# than the next one, which no repair of the routed lane can mend
source constraints/kamchatka_lane/budget.sdc
dict set budget_inputs func in_* {-0.3 12.0}
