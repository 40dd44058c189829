Top first layout (runs 8 to 14)
===============================

The top was taken from placement through its clock tree, routing and GDS on
the routed lane's views, then checked by sign-off and by the project's flat
timing.

Clock tree
----------

With the stock tree the SRAMs and lanes would share one macro tree, and hold
into the SRAMs fails by 0.72 ns with equal arrival (design review R7). The SRAM
and lane clock pins were therefore taken off the clock before the tree was
built and given buffer chains of their own, while the main tree sits behind six
buffers (0.73 ns), since the farthest SRAM is 2.9 mm from the clock pin.

======  ============  ============  =============  ==============  ============
corner  top flops     SRAM A_CLK    SRAM ahead by  SRAM hold       lane clk pin
======  ============  ============  =============  ==============  ============
slow    2.69 to 3.30  1.40 to 1.75  0.94 to 1.29   +0.45 to +0.74  1.82 to 2.00
fast    1.15 to 1.43  0.64 to 0.77  0.38 to 0.51   +0.17 to +0.28  0.81 to 0.88
======  ============  ============  =============  ==============  ============

Times are in ns.

The advance meets the plan's 0.8 ns (slow) and 0.3 ns (fast). The lanes were
first served 1.30 ns ahead, the mean insertion in their views, and three
``scan_in`` hold paths then read -0.02 to -0.04 ns in flat timing, because a
lane pin behind a strong buffer sees about 0.2 ns less insertion than the view
states. At 1.10 ns ahead they pass.

Routing
-------

With 0.2 held back on every layer, 18 gcell edges in the spine and the west
strip overflowed, because north-south wires have only Metal2 and Metal4 there.
The top holds back nothing on Metal2 and Metal4, 0.2 on Metal3 and 0.1 on
Metal5. Widening the west strip from 150 to 151.2 um put the SRAMs' west edge
on a gcell boundary and cleared the overflow at their corners. Global routing
ended with no overflow and detailed routing with no violation. 928 antenna
diodes stand beside the lane inputs and the gates the lanes drive farther than
60 um away, since the lane's abstract carries no antenna values.

Sign-off
--------

The first sign-off (run 11) on timing, layout and decks found::

    FAIL  parasitics   211 of 33799 loaded nets have no or partial parasitics:
                       early_clock_0_0, early_clock_0_1, ...
    FAIL  electrical   slew/func/slow_1p08V_125C: 7 pins over; worst
                       block_diode_227/A 2.788 ns (at most 2.507)
    ERROR power        yosys: Cannot add cell `\early_clock_0_0' because a signal
                       with the same name was already created
    ERROR lvs          inside/kamchatka_lane: nothing shows that this macro is clean
    PASS  drc          3 of 3 items passed, 3289 s

The new clock, reset and lockup cells had the same names as their nets, which
the netlist reader refuses, so the nets were renamed. The diodes loaded the
lane inputs' nets beyond the slew limit, so repair after diode insertion got a
slew margin. The second run (run 12), on the final layout, passed all 15 timing
and layout checks::

    PASS  slack        48 of 48 items passed
    PASS  electrical   19 of 19 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    figures: setup_slack_ns=1.5604 hold_slack_ns=0.079027 power_mw=99.464

IR drop is 0.205% against the top's 2.0%, fed at both ends of each TopMetal2
strap. LVS on the final GDS (run 13) passed 11 of 12 items and failed only on
the lane, which needed a passing sign-off run of its own on its GDS first.
Once the lane passed (run 17), LVS of the top passed (run 18)::

    PASS  lvs          11 of 11 items passed, 513 s
          note: black boxes, not checked inside: kamchatka_lane (passed in
          build/signoff/kamchatka_lane/report.json)

The KLayout DRC deck passed on the layout of run 11, and again on the final
GDS (run 20), with the main and the extra rules.

Flat timing
-----------

Flat timing (run 14) reads the top's final netlist and SPEF and each lane's
final netlist with its SPEF on the instance path, one corner a session:

======  ================  ===============  ===============  ===============
corner  design            into lanes       out of lanes     insertion, max
======  ================  ===============  ===============  ===============
slow    +1.487 / +0.106   +3.07 / +0.49    +1.89 / +1.00    3.323 ns
fast    +3.056 / +0.032   +4.01 / +0.115   +3.52 / +0.38    1.452 ns
======  ================  ===============  ===============  ===============

Figures are setup and hold slack in ns, worst over both modes and over the four
lane instances. The lane boundary keeps over 1.8 ns of setup and 0.1 ns of hold
in every context, against the first budget of 6.0 ns each way, so the one
revision of the lane budget can start from these figures.

Logic checks
------------

Run 19 took the top through sign-off's logic and gate-level checks::

    PASS  size         2 of 2 items passed
    PASS  crossings    4 of 4 items passed
    PASS  gatesim      16 of 16 items passed, 224 s
    FAIL  structure    16 latches not listed under [[allow]] what = "latch":
                       scan_lockup_0_in, scan_lockup_0_out, ...
    FAIL  equiv        macros: 8 of 3200 macro inputs differ from the synthesised
                       netlist: u_lane_3/scan_in[0], u_lane_3/scan_in[1], ...
    FAIL  rtl          registers: 98 of 7525 registers' next states are undecided,
                       with differences elsewhere: u_cordic.line_high[10], ...

The lockup latches are now listed with their reason, and structure passes. The
lanes' ``scan_in`` pins are rewired by the stitch, since every top chain runs
through a lane chain, and sign-off's list of inserted ports cannot name a pin
of a hardened block, so those two items stand in the pending list with a
'tool:' reason and the scan shift bench in their place. The undecided CORDIC
registers are not yet diagnosed and stand in the pending list too.
