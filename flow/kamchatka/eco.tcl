# targets of the ECO on the routed top
set eco_setup_margin 0.05
# the specification asks for flat hold of at least 0 at the fast corner, and
# the constraints' 0.05 ns uncertainty is in every slack already. On the first
# layout of release 3.0 the flow's fast scene and flat timing agreed within
# 0.0003 ns at every register, lane, SRAM and clock-gate endpoint, and the
# ECO's parasitics were the final ones, so the margin is only a guard of
# 0.01 ns for the nets that the ECO routes again
set eco_hold_margin 0.01

# ports keep more hold in hand
# flat timing counts the port delays from the register nearest the mean
# arrival of all flops, lanes included, and the flow from one among the top's
# flops alone, so flat hold at a port can read less than the flow's. At the
# inputs the gap was 0.0334 ns on release 3.0's first top and 0.043 ns on its
# second, and 0.027 ns on the first top that times the scan enable, whose
# outputs read 0.058 ns less (run 124). It reaches every port with a delay,
# bist_start included. The shift mode alone times the scan enable, the scan
# inputs into the scan flops and the reset on the synchronizer's bypass, and
# its outputs drive 20 fF, less than the m_axis outputs' 50 fF in func, so
# their hold is lower there
set eco_port_hold {
  func {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready rst_n scan_in* bist_start} 0.04
  func {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser scan_out* bist_done bist_fail*} 0.07
  shift {scan_en scan_in* rst_n} 0.04
  shift {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser scan_out* bist_done bist_fail*} 0.07
}
