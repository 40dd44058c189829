# tree shape
# the library's fanout limit of 8 binds the tree too, so leaves take clusters
# of 8 sinks at most
set clock_sink_cluster 8
set clock_max_skew 0.15

# insertion from the clk pin to the flops at the slow corner
# the revised lane budget's clock latency
set clock_insertion_budget 1.4

# every clock gate of the RTL stays in the tree
set clock_gate_cell sg13g2_slgcp_1
set clock_gates 89

# repair after the tree and at global route
# each stage mends only the endpoints under its margin. The margins cover the
# fall of hold from the stage's estimate to the routed extraction, at most
# 0.049 ns after the tree and 0.033 ns at global route on release 5.0's first
# routed lane, and routing keeps the ECO's margin of 0.03 ns on top
set setup_margin 0.1
set tree_hold_margin 0.05
set route_hold_margin 0.07
set hold_missed_stages {tree route eco}
