# hold repair of the tree, routing and ECO stages
# once any endpoint lies under the margin, the repair also pads endpoints that
# already meet it (840 of release 2.0's 928 hold cells at the top's ECO), so
# only the endpoints under the margin are mended
set hold_repair_options -hold_missed_only
