Lane first layout (runs 2, 5 and 6)
===================================

The lane was synthesized at four taps a cycle to 12,226 cells, 28% under its
plan of 17,000, so its outline was derived from the netlist (900.00 x 449.82 um
core) instead of the plan's 1030 x 515 um. Placement met setup by 1.384 ns. The
worst paths are the divider's restoring stages, with about 7.9 ns of logic in
50 stages and almost no wire.

At global route a flat adjustment of 0.2 left one gcell edge over capacity and a
flat 0.3 still 28 edges after 12 rounds, both around the dense tap products in
the upper middle of the lane. Holding back half of Metal2 with 0.15 on Metal3
and Metal4 left none, and detailed routing finished with no violation.

The first sign-off of the routed lane failed the port buffer rule on
``in_valid``, ``out_pixel[1]``, ``out_pixel[5]`` and both scan outputs, which
reached flops or gates directly. The clock tree stage now buffers every port
first, and the item passes.

Clock insertion from the lane's ``clk`` pin, derates included:

======  ==================  =================
corner  after the tree      final, extracted
======  ==================  =================
slow    1.255 to 1.528 ns   1.091 to 1.387 ns
fast    0.566 to 0.703 ns   0.470 to 0.597 ns
======  ==================  =================

Sign-off's mean arrival is 1.300 ns at the slow corner, against the budget of
1.6 ns, with 0.120 ns of clock skew and 76 ps of clock slew. The sign-off run
on timing, layout and decks (run 6) passed every item but power and ir, which
need the bench's workload and could not build it, since the configuration
lacked the SRAM that the top's bench instantiates::

    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          8 of 8 items passed
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    figures: setup_slack_ns=1.7759 hold_slack_ns=0.079263 cell_area_um2=2.3222e+05
