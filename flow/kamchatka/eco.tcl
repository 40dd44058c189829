# targets of the ECO on the routed top
set eco_setup_margin 0.05
# hold is mended up to 0.08 ns, near release 1.x's thinnest flat margin
# (0.089 ns at the fast corner), since release 2.0's routed top came out of
# the router at 0.043 ns there (run 65)
set eco_hold_margin 0.08

# ports that keep more hold in hand than the margin
# the stream's capture registers sit on a late leaf of the tree, 1.46 ns at
# the fast corner, and flat timing counts the input delay from a register
# near the mean of every flop, lanes included, which comes 0.126 ns ahead of
# the top's own mean. The stream inputs therefore keep 0.15 ns more here, so
# that flat hold is left with more than the margin
set eco_port_hold {
  {s_axis_tdata* s_axis_tvalid s_axis_tlast} 0.15
}
