# tree shape
# the library's fanout limit of 8 binds the tree too, so leaves take clusters
# of 8 sinks at most
set clock_sink_cluster 8
set clock_max_skew 0.15

# insertion at the slow corner
# 4.6 ns to any register, so the lanes' clk pins take at most 3.0 ns
set clock_insertion_budget 4.6

# every clock gate of the RTL stays in the tree
set clock_gate_cell sg13g2_slgcp_1
set clock_gates 90

# repair after the tree
# hold into the srams needs a margin of 0.1 ns
set setup_margin 0.1
set hold_margin 0.1

# early branches
# A_DIN and A_ADDR hold for up to 1.07 ns against 0.37 ns of clock to output
# at the G1 registers, so the sram clock pins are served 0.8 ns ahead of them,
# and each lane's clk pin is served 1.6 ns ahead for the lane's own tree. These
# pins come off the clock net before the tree is built and go back on the
# trunk tap whose delay gives the advance
set sram_clock_advance 0.8
set lane_clock_advance 1.6
set early_clock_pins {
  u_frame_store.u_sram_*.u_macro/A_CLK
  u_lane_*/clk
}
