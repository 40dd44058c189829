Spare cells
===========

Release 5.0 adds groups of spare cells to both levels, so that a small logic
fix after tape-out can be made in the metal and via layers alone, and closes
the findings of the release 4.0 review. The RTL is release 4.0's. The
derivation of the group, the reach and the pitch is in the specification
(section Spare cells), and the layers that a fix must leave alone are listed
there too.

Derivation and placement
------------------------

A group holds an inverter, NAND2, NOR2, AOI21, OAI21, MUX2, XOR2, an X8
buffer and a scan flop with its reset, held at 0 by three tie cells, in two
abutting rows 26.88 um wide (195.96 um2). The reach comes from the wire that
a fix adds, driver to spare and spare to load, at the slow corner: 0.26 ns at
200 um for the lane, whose worst setup slack in the flow is 0.40 ns, and 0.41
ns at 300 um for the top, whose flat setup slack is 0.753 ns. The lane
takes five by three pitch cells of 172.4 x 143.6 um, the top twelve by nine
of 248.9 x 236.9 um, with one group in each pitch cell that has free rows.

The place stage finds the rows, the macros, the hard blockages and the fences
by query, fixes each group before global placement and marks it
``dont_touch``. The first top put a group into each fence that had none,
which drew the spine's south group into the lane 3 launch band, 200 um north
of the bist pins' port buffers; those lay 328 um from the nearest spare, over
the reach. Groups now stand at the middle of their pitch cell's free rows
alone, and a group that falls in a fence joins it. ``make spare-checks``
measures the result::

    lane  xor2  p50  75.4  p99 146.6  largest 168.8 um  from input1718 at (5.76, 289.17)
    top   inv   p50  95.0  p99 187.1  largest 236.0 um  from a CORDIC register at (1739.28, 2133.81)

The tie nets first took the names of their tie cells, which the netlist
readers of sign-off refuse (a cell and a wire of one name), and the SPEF then
mapped both to one name, so the lane's first sign-off stopped in seven checks
and read 45 nets without parasitics. The nets are now named ``..._out``.
With that, sign-off's equivalence, rtl, structure, crossings, clocks,
constrained, LVS, power and IR checks take the spares as they are and name
none of them (run 116), and the scan shift and four-state reset benches pass
with the spares in the netlists. The flow's own constraint check lists the
spare flops' clock pins as register pins without a clock, and accepts those
alone. The view read-back asked for the loads of the spares' open outputs,
which have no net, and now passes them.

Layouts
-------

The lane was laid out first with its tree and routing stages still padding
every endpoint to 0.05 ns (run 96). On that routed lane ``make hold-drift
DRIFT_BLOCK=kamchatka_lane`` read the fall of hold from each stage's estimate
to the extraction (finding 6): at most 0.049 ns from the placement's estimate
and 0.033 ns from the global routes', at the range weight registers behind the
input pins. The tree stage now mends missed endpoints to 0.05 ns and routing
to 0.07 ns (0.033 ns plus the ECO's margin of 0.03 ns), as the top's stages
do (run 97). The ECO then mended one endpoint that the routing stage had left
at 0.029 ns.

Three changes followed from the top's first layouts (runs 99 to 101):

* Lane 0's outputs reached their first loads 290 um away, and the lane budget
  read 59.2 fF at the slow corner against its 50 fF, because nothing in the
  flow held those nets. The top's constraints now give the lane output pins a
  maximum capacitance of 50 fF in both modes, and the budget reads 22.1 fF.
* Without the lane's padding the lane budget's ``scan_out`` minimum rose from
  -0.113 to 0.033 ns, and lane 1's context read -0.026 ns with one delay cell
  ahead of its lockup latch. Two delay cells give 0.553 ns.
* Sign-off's electrical check found ``s_axis_tdata[58]`` driving a rebuffer
  and an ``a22oi`` beside its port buffer, which repair had taken out while it
  rebuffered (run 108). Each port buffer that stands alone on its port's net
  is now ``dont_touch`` once the tree stands, at both levels. Held as a
  ``dont_touch`` net instead, the port net could take no antenna diode, and
  routing stopped on one antenna violation (run 109). In the lane the kept
  port buffers leave input-port hold to new cells behind them, so its tree
  stage now adds 202 hold cells where it added 15, and the lane's setup in the
  flow fell from 0.659 to 0.396 ns (run 111). The lane changed, so the top was
  synthesized again against its new views and placed anew.

Clock tree (finding 1)
----------------------

The tree scripts did not change between release 3.0 and 4.0, and the tree
builder's call, the trunk (eight X4 buffers, 1.02 ns) and the early branches
are the same. The builder chose another shape. Release 3.0's tree joined
distant cells in twos to fours from the root and was 10 to 13 levels deep;
release 4.0's started with a stage of one load and a three-way cell and was
13 to 16 levels deep, with one-load buffers over two levels. The latency is
set by the slowest branch, to which every other is padded, and that branch is
the weight lookup's address gate, whose 185 registers span the die's height
(y 117 to 2090 um) behind five levels below the gate in both releases. Release
3.0 reached the gate four buffers after the clock root at 1.091 ns; release
4.0 six buffers after it, by way of (2315, 1077), at 1.591 ns, which is the
whole 0.5 ns. The memory test controller's gate is fed through padding and is
not the cause.

The tree stage was run alone on release 4.0's placement with one change each
(runs 102 to 105), and then on release 5.0's placements:

=====  =====================  ==========================  ==========  =========  =====
run    placement              tree setting                latest, ns  setup, ns  hold
                                                                                 cells
=====  =====================  ==========================  ==========  =========  =====
78     release 3.0            bound 0.15 ns               3.471       0.404      514
102    release 4.0            bound 0.15 ns, as built     4.011       1.165      395
103    release 4.0            bound 0.31 ns               3.672       0.824      525
104    release 4.0            gates at their registers'   3.982       0.674      341
                              middle
105    release 4.0            buffer distance 500 um      3.875       0.538      231
101    release 5.0, first     bound 0.15 ns               3.790       0.635      263
106    release 5.0, first     bound 0.31 ns               3.547       1.013      238
110    release 5.0, final     bound 0.31 ns               4.054                  422
111    release 5.0, final     bound 0.15 ns               3.504       1.244      332
=====  =====================  ==========================  ==========  =========  =====

The figures are the tree stage's, for the top's own registers at the slow
corner. Run 110's setup at the tree stage was not kept; its hold cells are
those of run 109, whose tree was the same.

The builder keeps about 0.26 ns of its skew bound back for what legalizing
and routing add, which took the whole 0.15 ns, and a bound of 0.31 ns first
looked like the cure: it built release 3.0's depth on release 4.0's placement
and on release 5.0's first. On release 5.0's final placement, which differs
from the first by the lane's port buffers and the top's resynthesis against
the lane's new views, the same bound built the deep tree (12 to 15 levels,
2.62 to 2.79 ns) and 0.15 ns the shallow one (11 to 14 levels, 2.04 to 2.26
ns). The builder thus chooses between its two forms from small changes of the
placement, and no setting tried moves it one way on every placement. Release
5.0 keeps release 4.0's bound, which builds the shallow tree on its final
placement, and flat insertion to every flop of both levels is 2.537 to 3.494
ns at the slow corner, 0.017 ns above release 3.0's 3.477 ns and 0.56 ns
under release 4.0's 4.053 ns. The latest flop is now a lane launch register
(``u_lane_feed.gen_launch[1].frac_sample[4]``), and the address gate's
branch no longer sets the latency. A later layout may bring the deep tree
back, since nothing in the scripts rules it out.

Input ports (finding 2)
-----------------------

The final stage and flat timing now each write the hold from every input
port at the fast corner (``reports/final_input_hold.txt`` and the last table
of ``reports/flat_fast.txt``). On release 5.0's final layout flat timing
reads 0.003 to 0.004 ns less hold than the flow at all 77 input ports that
have a path, in both modes (``scan_en`` and ``test_mode`` have none, being
held by case analysis); on its first placement it read 0.015 to 0.016 ns
more, and on release 3.0's first top 0.0334 ns less. The gap moves with the
layout and reaches every input port alike, so ``bist_start`` now keeps the
same 0.04 ns as the other inputs at the ECO. Flat hold from ``bist_start`` is
0.126 ns (0.032 ns in run 93), and the thinnest flat hold from an input port
is 0.106 ns (``m_axis_tready`` in shift mode).

Figures
-------

The lane's and the top's figures of release 4.0 (run 93) and release 5.0
(run 116; the same layouts as runs 111 to 115):

====================================  ======================  ======================
figure                                release 4.0             release 5.0
====================================  ======================  ======================
spare groups, lane / top              none                    15 / 90
spare cells, lane / top               none                    180 / 1,080
spare cell area, lane / top           none                    2,939 / 17,636 um2
largest distance to a spare kind      none                    168.8 / 236.0 um
lane utilization of the core          62.8%                   64.1% (63.3% without
                                                              the spares)
lane cells (flow count)               13,987                  14,345
top cells (flow count)                35,262                  36,835
lane setup / hold, sign-off           +0.764 / +0.076 ns      +0.424 / +0.083 ns
top setup / hold, sign-off            +1.192 / +0.074 ns      +1.341 / +0.085 ns
flat setup / hold                     +0.875 / +0.032 ns      +0.753 / +0.054 ns
clock insertion, flat, slow           3.045 to 4.053 ns       2.537 to 3.494 ns
hold cells, lane, tree / routing /    21 / 10 / 0 (padded)    202 / 12 / 0
ECO
hold cells, top, tree / routing /     395 / 259 / 0           332 / 320 / 0
ECO
lane power, workload                  7.80 mW                 7.88 mW
top power, workload                   63.17 mW                61.96 mW
memory test power                     120.65 mW (lanes at     91.65 mW (lanes at
                                      workload, run 90)       0.885 mW, run 119)
memory test static IR drop            0.234%                  0.199%
lane budget, four contexts            holds                   holds
====================================  ======================  ======================

The lane's hold cells were 15 / 18 / 0 on its first layout with the padding
(run 96) and 15 / 13 / 1 with the derived margins before the port buffers
were kept (run 97). The memory test's power counts each lane at the power
that the lane's own analysis gives on the test's activity, in which no pixel
reaches a lane (0.885 mW, 0.71 mW of it in the lane's clock tree), where run
90 counted 7.8 mW each.

Not checked
-----------

* No change in metal was made on release 5.0 to take a spare into use, so
  the procedure in the integration notes and the base-layer comparison of a
  real fix were not exercised; the comparison ran on two builds of the same
  layouts (run 120) and on the moved-spare case.
* The reach check measures the Manhattan distance between cell centres, not a
  routed length, and the wire cost rests on the flow's per-micron estimates
  and an X1 NAND driver, not on an extracted fix.
* The spares are not tested: their inputs are constant and the flip-flops are
  off the chains, so scan covers none of them.
* Eighteen of the top's 108 pitch cells hold no group, because the SRAMs and
  lanes cover them; the reach check passes over them.
* The tree builder's choice between its two tree forms rests on the
  placement; run 110 shows the deep form on release 5.0's final placement
  with another bound.
* The memory test's lanes are counted at the power of the lane's own analysis
  on the test's activity, not simulated in the top's context.
* Runs 112 and 113 ran with folders of their own, so run 112's LVS found no
  sign-off of this lane GDS in the default folder and stopped on the lane
  (a level check); runs 114 and 116 sign the lane off first, as ``make signoff``
  does.
