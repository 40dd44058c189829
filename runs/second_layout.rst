Lane at 62% and the top's first whole sign-off (runs 21 to 30)
==============================================================

This pass rebuilt both levels from the floorplan on. It closed the three rows
that the pending list held after the first layout and the lane's utilization
miss, and ended in the top's first whole sign-off run.

Lane outline
------------

The first routed lane ended at 57.4% utilization against the target of 62%.
Its outline had allowed 15% of the floorplan's cell area for repair, hold
fixing and the clock tree, and they took 7% (216,991 um2 at the floorplan,
232,220 um2 routed). With 6% allowed the core is 862.08 x 430.92 um. The
rebuilt lane (run 21) and its whole sign-off with ``--record`` (run 22):

==================  ==================  ==================
figure              run 17              run 22
==================  ==================  ==================
core                900.00 x 449.82 um  862.08 x 430.92 um
cell area           232,220 um2         232,102 um2
utilization         57.4%               62.5%
setup, sign-off     +1.776 ns           +1.812 ns
hold, sign-off      +0.079 ns           +0.085 ns
clock tree, slow    1.09 to 1.39 ns     1.03 to 1.30 ns
static IR drop      0.0425%             0.0507%
power, workload     12.3 mW             12.2 mW
verdict             SIGNOFF PASS        SIGNOFF PASS
==================  ==================  ==================

The top is derived from the lane's view, so it shrank from 3042.72 x 2173.50 um
to 3005.76 x 2147.04 um, still 1.40:1, with lane gaps of 18.9 to 22.7 um.

Scan chain order
----------------

In the first layout each top chain passed through its lane chain between two
lockup latches, so stitching rewired the lanes' ``scan_in`` pins away from the
``scan_in`` ports that the RTL connects them to. Sign-off's equiv and rtl checks
compare every macro input with scan enable at 0 and failed on those eight pins::

    FAIL  equiv   macros: 8 of 3200 macro inputs differ from the synthesised
                  netlist: u_lane_3/scan_in[0], u_lane_3/scan_in[1], ...
    ERROR rtl     registers: 98 of 7525 registers' next states are undecided,
                  with differences elsewhere: u_cordic.line_high[10], ...

``[[inserted]]`` names only ports, and sign-off 1.6d still refuses an instance
pin there (``u_lane_*/scan_in* matches no port of the final netlist``). The
chains were therefore reordered: each starts with its lane chain on the port's
own net, as in the RTL, and continues from the lane's ``scan_out`` through one
lockup latch into the top's flops. The 98 undecided CORDIC registers were not a
fault of their own. Once the macro inputs matched, 88 compare points of the
scaling multipliers (``u_cordic.line_high`` and ``line_low_upper``) were still
not proved, and rest on 64 random runs of 20,000 cycles, which sign-off accepts
for a restructured multiplier and states in a note::

    PASS  equiv   6 of 6 items passed
    PASS  rtl     7 of 7 items passed
          note: not a full proof: 88 of 25811 compare points rest on 20000
          random cycles (u_cordic.line_high[10], ...)

The scan shift bench traces every chain through the new order: eight chains of
1843 to 1845 flops, one lockup latch each, every one in phase.

Clock tree and routing
----------------------

The first top build on the smaller outline stopped at the tree (run 23). Two
SRAM clock pins missed the advance at the fast corner::

    u_frame_store.u_sram_0.u_macro/A_CLK   slow 1.119 ns ahead   fast 0.284 ns
    u_frame_store.u_sram_2.u_macro/A_CLK   slow 1.131 ns ahead   fast 0.295 ns

Both sit 2.8 to 2.9 mm from the clock pin, and their branches of six
``sg13g2_buf_16`` reach them no sooner than 1.70 ns (slow) and 0.97 ns (fast). A
larger advance target (run 24, 1.5 ns in place of 1.3 ns) moved only the nearer
SRAMs, so the trunk ahead of the main tree went from 0.6 to 0.8 ns, which delays
every flop and leaves the early branches as they are. Global routing then
overflowed one gcell edge by one track (run 25), at the west end of the column
gap in the pin channel between SRAM rows 1 and 2, where east-west wires have
only Metal3 and Metal5. Metal3 now keeps back 0.1 instead of 0.2, and the top
routed with no overflow and no router violation (run 26).

==========================  ==================  ==================
figure                      run 12              run 26
==========================  ==================  ==================
SRAM clock ahead, slow      0.94 to 1.29 ns     1.00 to 1.34 ns
SRAM clock ahead, fast      0.38 to 0.51 ns     0.41 to 0.54 ns
top flops, slow             2.69 to 3.30 ns     2.75 to 3.37 ns
setup, sign-off             +1.560 ns           +1.041 ns
hold, sign-off              +0.079 ns           +0.082 ns
static IR drop              0.205%              0.256%
power, workload             99.5 mW             148.2 mW
==========================  ==================  ==================

The power of run 12 left out the lanes, whose own sign-off had not passed yet.
Each lane now counts with the 12.2 mW of its own run, and the SRAMs take
69.6 mW as before. The worst setup path is now the ``m_axis_tready`` input
into ``u_output_merge.u_fifo.m_axis_tdata[1]``. The paths of run 12 were not
kept, so the 0.5 ns drop is not traced to a cause here.

The supply sources of the top's sign-off follow the TopMetal2 straps, which
moved with the outline. They are now generated from the final DEF by
``make power-sources``, and ``make signoff`` fails if they no longer match.

Flat timing
-----------

Flat timing (run 29) on the final netlists and parasitics of both levels:

======  ================  ===============  ===============  ===============
corner  design            into lanes       out of lanes     insertion, max
======  ================  ===============  ===============  ===============
slow    +1.056 / +0.068   +3.49 / +0.19    +2.16 / +0.95    3.365 ns
fast    +2.832 / +0.075   +4.71 / +0.090   +3.63 / +0.39    1.469 ns
======  ================  ===============  ===============  ===============

Figures are setup and hold slack in ns, worst over both modes and the four lane
instances. Per instance, at the slow corner for setup and the fast corner for
hold:

==========  ==============  ==============  ==============  ==============
instance    in, setup       in, hold        out, setup      out, hold
==========  ==============  ==============  ==============  ==============
u_lane_0    +3.488          +0.166          +2.461          +0.446
u_lane_1    +4.139          +0.161          +2.226          +0.475
u_lane_2    +4.203          +0.143          +2.159          +0.411
u_lane_3    +4.439          +0.090          +2.189          +0.390
==========  ==============  ==============  ==============  ==============

These are the slacks under the lane's first budget, from which it is to be
revised once.

Whole sign-off of the top
-------------------------

The top's first whole run with ``--record`` (run 30) passed every check, the
lanes counted by their own passing run 22::

    PASS  equiv        6 of 6 items passed, 119 s
    PASS  slack        48 of 48 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 216 s
    PASS  gatesim      16 of 16 items passed, 437 s
    PASS  ir           2 of 2 items passed, 556 s
    PASS  rtl          7 of 7 items passed, 558 s
    PASS  mutants      2 of 2 items passed, 608 s
    PASS  lvs          11 of 11 items passed, 742 s
    PASS  drc          3 of 3 items passed, 1960 s
          note: density was not checked
    PASS  levels       1 of 1 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS kamchatka: 30 passed; not applicable: frozen, rebuilt,
    faults, record

Coverage stays at 99.85% of lines and 99% of branches, and the two control
mutants that survive are the two of the first pass. The DRC run does not apply
the kit's density rules, since the block carries no metal fill.

A clone of commit d40523a, built from an empty build folder, gave the same
DEF and netlists for both levels, and GDS files that differ only in their
time stamps, so the sign-off runs stand for that commit.
