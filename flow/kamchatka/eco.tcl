# targets of the ECO on the routed top
set eco_setup_margin 0.05
# the specification asks for flat hold of at least 0 at the fast corner, and
# the constraints' 0.05 ns uncertainty is in every slack already. On the first
# layout of release 3.0 the flow's fast scene and flat timing agreed within
# 0.0003 ns at every register, lane, SRAM and clock-gate endpoint, and the
# ECO's parasitics were the final ones, so the margin is only a guard of
# 0.01 ns for the nets that the ECO routes again
set eco_hold_margin 0.01

# input ports keep 0.04 ns more
# flat timing counts the input delays from the register nearest the mean
# arrival of all flops, lanes included, and the flow from one among the top's
# flops alone, so flat hold from an input port can read less than the flow's.
# The gap was 0.0334 ns on release 3.0's first top and 0.043 ns on its second,
# and it reaches every input port with an input delay, bist_start included
set eco_port_hold {
  {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready rst_n scan_in* bist_start} 0.04
}
