# tree shape
# the library's fanout limit of 8 binds the tree too, so leaves take clusters
# of 8 sinks at most
set clock_sink_cluster 8
# the tree builder chooses between a shallow tree and one a level deeper and
# about 0.3 ns later from small changes of the placement, and the skew bound
# moves that choice either way, so the bound stays release 4.0's
set clock_max_skew 0.15
# buffers and inverters both, as the library offers them. Once the shift
# mode times the scan enable, a path from a port reaches every register, and
# the builder then took buffers alone on this top, whose registers came about
# 0.35 ns later with no other change (run 123). Sign-off allows the registers
# at ports 1.2 ns from the mean in shift, and the tree of both kinds on
# release 5.0's layout kept them within 0.247 ns (run 121)
set clock_tree_cells {
  sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
}

# insertion at the slow corner
# 4.6 ns to any register. The lanes' own trees take the lane budget's clock
# latency, so their clk pins take the rest
set clock_insertion_budget 4.6
source constraints/kamchatka_lane/budget.sdc
set lane_clock_latest [expr {$clock_insertion_budget - $budget_latency}]
set early_clock_latest [dict create u_lane_?/clk [dict create slow $lane_clock_latest]]

# every clock gate of the RTL stays in the tree
set clock_gate_cell sg13g2_slgcp_1
set clock_gates 106

# constant ports
# test_mode reaches the four lanes and the reset bypass across the die, and
# behind the smallest port buffer sign-off measured 2.53 ns at u_lane_0
# against the library's 2.507 ns (run 64)
set constant_port_buffers {
  test_mode sg13g2_buf_8
}

# repair after the tree and at global route
# each hold margin covers the fall of hold from the stage's estimate to the
# routed extraction, 0.066 ns after the tree and 0.067 ns at global route on
# release 3.0's top, and routing keeps the ECO's guard of 0.01 ns on top
set setup_margin 0.1
set tree_hold_margin 0.07
set route_hold_margin 0.08
set hold_missed_stages {tree route eco}

# early branches
# A_DIN and A_ADDR hold for up to 1.07 ns against 0.37 ns of clock to output
# at the G1 registers, so the sram clock pins come at least 0.8 ns ahead of
# the earliest register. They aim 1.3 ns ahead of the middle, since the
# registers spread by about half a nanosecond. Each lane's clk pin comes
# ahead by the lane's own mean insertion, so that lane and top registers line
# up. Behind a branch's last buffer the lane's tree takes less than its views
# state, and the lane context report measures it in place: 1.05 ns at the
# slow corner in all four lanes
set early_clock_pins {
  u_frame_store.u_sram_*.u_macro/A_CLK 1.3
  u_lane_?/clk 1.05
}
set early_clock_least {
  u_frame_store.u_sram_*.u_macro/A_CLK {slow 0.8 fast 0.3}
}
set early_clock_buffer sg13g2_buf_16
set early_clock_stage 500.0

# trunk delay
# the farthest srams lie 2.9 mm from the clock pin, and their branches fell
# short of the advance by up to 0.2 ns at the fast corner, where wires weigh
# more than cells. The tree therefore starts behind a trunk delay that the
# branches leave ahead of. With the narrower lanes of 62% utilization the two
# farthest srams still came only 0.28 ns ahead at the fast corner behind
# 0.6 ns, since their branches can reach them no sooner than 1.70 ns (slow)
# and 0.97 ns (fast), so the trunk took 0.8 ns. Release 3.0's fourth top
# layout clocked its earliest flops at 1.277 ns at the fast corner, which left
# the farthest sram only 0.300 ns ahead, so the trunk takes 0.9 ns
set clock_trunk_delay 0.9
set clock_trunk_buffer sg13g2_buf_4
