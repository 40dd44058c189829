# targets of the ECO on the routed lane
# the flow's extraction read hold 6 ps under sign-off's on the lane, so the
# stage mends what comes within these margins of failing
set eco_setup_margin 0.05
set eco_hold_margin 0.03

# ports that keep more hold in hand than the margin
set eco_port_hold {}
