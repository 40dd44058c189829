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
# the lane keeps release 3.0's layout, whose tree and routing stages repaired
# hold to 0.05 ns at every endpoint, so only its ECO mends missed endpoints
# alone; the derived margins of the top's stages wait for the lane's next
# layout
set setup_margin 0.1
set tree_hold_margin 0.05
set route_hold_margin 0.05
set hold_missed_stages {eco}
