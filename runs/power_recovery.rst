Power recovery, release 2.0 (runs 64 to 71)
===========================================

Release 1.1 draws 148.2 mW at the top in the workload run (run 62), 69.6 mW of
it in the eight SRAMs. The frame store raised ``A_MEN`` on every bank for every
pixel that entered G1, and a read costs about 92 pJ in the kit's typical
Liberty. Neighbouring pixels map to nearly the same window, so most of those
reads fetched the word that the bank had just given. Release 2.0 keeps a read
tag for each bank (its G1 address register and a valid bit) and reads a bank
only on a clear tag or another address, with each G2 register loading only
after a read of its bank (specification, section Frame store, Reads). The
function, ports, rendering rate, outline, pins, SRAM and lane places are
release 1.1's, and the lanes are release 1.0's.

Bank reads
----------

``make bank-reads-1.1`` and ``make bank-reads`` count the frame store's reads
in the workload run with a counter bound into the frame store, in the
simulator of ``tools/``. A read is counted as repeated when it is at the
bank's previous read address with no write to the bank between.

=========================  =============  =============
workload run, 835,354      release 1.1    release 2.0
cycles
=========================  =============  =============
bank reads                 6,324,512      207,297
reads per cycle            7.571          0.248
repeated reads             6,110,862      0
reads for pixels outside   1,870,608      100
the sector
bank writes                8,192          8,192
pixels per kcycle          995            995
=========================  =============  =============

The 100 outside reads are the first pixel's after a reset and after writes,
into a clear tag, which design review E6 asked for.

First layout (run 64)
---------------------

The top was laid out again by the flow from commit 356fdf1. It routed with
setup +0.538 ns and hold +0.064 ns in the flow's scenes, and the lane budget
held. Sign-off, stopped in its DRC, showed three faults::

    ERROR rtl   read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    FAIL  electrical  slew/func/slow_1p08V_125C: 2 pins over; worst
          u_lane_0/test_mode 2.533 ns (at most 2.507)

and its power analysis gave the eight SRAMs 0.11 mW, where the read count
gives about 2.3 mW.

* The G2 words, written by one process per bank on its own gated clock, were
  read by the rtl check as one memory with eight write clocks. Each bank's
  word is now a register of its generate block.
* ``test_mode`` is held constant by case analysis in both modes, so the timer
  carries no slew on it, and the repair never sized the ``sg13g2_buf_1`` that
  the clock tree stage puts at the port, which drives the four lanes and the
  reset bypass across the die. The clock tree stage now sizes the buffers of
  ports that a block lists as constant; the top lists ``test_mode`` with
  ``sg13g2_buf_8``. In a first try the repair after the tree sized that
  buffer back down, so it is also marked do-not-touch.
* ``A_REN`` had been made to follow ``A_MEN``, to save the 0.44 pJ of an idle
  edge. The power analysis evaluates the Liberty's state conditions with the
  pins taken as independent, so with both high in 3% of the cycles it counted
  about one read in thirty. ``A_REN`` is again the complement of ``A_WEN``,
  and the read condition follows ``A_MEN`` alone, at a cost of about 0.35 mW.

Second layout (run 65)
----------------------

With those fixes the routed top left the router with hold +0.043 ns at the
fast corner, under release 1.x's thinnest flat margin of +0.089 ns, so the
top's ECO stage now mends hold up to 0.08 ns. The lane budget then failed in
its placed contexts::

    cfg_*      delay_max      4.998     5.181  fails

The 76 registers of ``u_stream_in.u_lane_config``, which drive only the
lanes' ``cfg_`` pins, had spread from the west strip (x 125 um) to the spine,
and the farthest reached lane 1 at 5.18 ns. In release 1.x's placement they
reached it by 3.51 ns. The floorplan now fences them in a 40 x 200 um band
west of the launch bands at the lane column's mid height.

Third layout (run 66)
---------------------

``cfg_*`` reaches every lane by 2.516 ns, and the lane budget holds at both
corners in both modes. The routed top has setup +0.659 ns and hold +0.077 ns;
the ECO stage adds 928 cells (875 ``sg13g2_buf_1``, 2 ``sg13g2_buf_2`` and 51
delay cells) for hold, routes their nets again with no antenna or router
violation, and leaves hold at +0.121 ns in the flow's fast scene. Flat setup
is +0.661 ns (slow), flat hold +0.097 ns (fast), and clock insertion 2.635
to 3.486 ns at the slow corner. The scan chains are balanced again (1,846
to 1,847 flops in each top chain), and ``make drop-in`` finds the abstract's
125 pins and the 12 macros' places equal to release 1.1's and release 1.0's
(on run 68's rebuild of this layout, against run 62's layouts).

Sign-off of run 66 passed every check that it ran but lvs, which found no
sign-off of this checkout's lane GDS, because the lane's report had been
copied in from another checkout; for the same reason its power counted the
lanes by their Liberty alone. Run 67 signed the lane off in the same checkout
(``SIGNOFF PASS``, 12.11 mW) and renewed the top's recorded figures with
sign-off's bench, size, placement, constrained, exceptions, slack, power and
routing checks, all passing.

Release runs (runs 68 to 71)
----------------------------

Run 68 is ``make signoff`` on a clean checkout of 74b84da. It ran the frame
store's bench and its six broken copies, the bank-read count, both levels'
flows (the top's final DEF equal to run 66's, the lane's equal to release
1.0's), flat timing, the lane budget, scan shift and capture, the four-state
reset, the DC current checks (worst ratio 0.207 at the top, 0.081 in the
lane) and the drop-in check's case, and built and read back every hand-off
view. Sign-off::

    SIGNOFF PASS kamchatka_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: ... power_mw=79.256 period_ns=10 setup_slack_ns=0.78884 hold_slack_ns=0.12601 ...
    SIGNOFF PASS kamchatka: 31 passed; not applicable: frozen, rebuilt, faults

Run 69 counted release 1.1's reads from its commit (``make bank-reads-1.1``).
Runs 70 and 71 passed sign-off's release bars on run 68's lane and top. The
top's release run caught 30 of 30 mutants over all modules and 19 of 20 in
control logic (the survivor is release 1.0's
``u_stream_in.u_lane_config.cfg_valid``, argued in the verification notes),
with coverage at 99.86% of lines and 99.07% of branches. Both release runs
note that the kit's extra DRC rules were not run, on a release of over
10,000 cells::

    SIGNOFF PASS kamchatka_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS kamchatka: 31 passed; not applicable: frozen, rebuilt, faults

Power before and after
----------------------

Sign-off's power of the top in the workload run, release 1.1's from run 62
and release 2.0's from run 67, with each lane counted with the power of its
own run. The groups of the lower rows are summed by ``scripts/power_groups.py``
from sign-off's ``power/instances.tsv``; the lanes are the macro figure less
the SRAMs.

==============================  ===========  ===========  ========
mW                              release 1.1  release 2.0  change
==============================  ===========  ===========  ========
total (``power_mw``)            148.21       79.26        -68.95
internal                        90.39        22.38        -68.01
switching                       9.00         8.42         -0.58
leakage                         0.02         0.02         0
clock                           10.88        11.01        +0.13
sequential                      16.34        14.28        -2.06
combinational                   2.60         2.80         +0.20
macro (SRAMs and lanes)         118.40       51.16        -67.24
SRAMs                           69.59        2.73         -66.86
lanes                           48.81        48.43        -0.38
top logic                       18.94        17.08        -1.86
top clock tree and gates        10.88        11.01        +0.13
==============================  ===========  ===========  ========

The goal, ``power_mw`` at most 95 mW in ``signoff/kamchatka.toml``, is met
with 15.7 mW to spare. The SRAMs keep 2.73 mW: the 0.248 reads a cycle at
about 92 pJ (2.3 mW), the idle edges at 0.44 pJ (0.34 mW), the writes
(0.11 mW) and leakage. The top's
sequential power falls by 2.06 mW because the G2 registers and the G1 address
registers are clocked only for a read. Each lane's own run gave 12.11 mW
against 12.20 mW (run 62). The lane's sign-off takes its activity from the
top's workload run through ``u_lane_0``, and the taps of pixels outside the
sector now repeat words that G2 holds, so they toggle less.

Before and after
----------------

Release 1.1's figures are those of run 62 (its top is release 1.0's layout
with ECO 1); release 2.0's are sign-off's of run 67 and the flow's and own
scripts' of run 66, on the layout that run 68 rebuilt and signed off with the
same figures.

==================================  ===============  ===============
figure                              release 1.1      release 2.0
==================================  ===============  ===============
sign-off setup slack, slow          +1.294 ns        +0.789 ns
sign-off hold slack, fast           +0.106 ns        +0.126 ns
flat setup slack, slow              +0.686 ns        +0.661 ns
flat hold slack, fast               +0.089 ns        +0.097 ns
clock insertion to any flop, slow   3.522 ns         3.486 ns
SRAM clock advance, slow / fast     1.083 / 0.407    1.087 / 0.410
synthesized cells of the top        22,081 (1.0)     22,340
placed cells of the top             32,919           32,929
cell area of the top                722,545 um2      726,344 um2
wire length of the top              3.404 m          3.508 m
clock gates of the top              89               105
cells added by the ECO stage        145 (1.0), 9     928
lane budget in its four contexts    holds            holds
top scan chains, flops              1,843 to 1,848   1,846 to 1,847
rendering rate, pixels per kcycle   995              995
==================================  ===============  ===============

Setup at the slow corner fell by 0.5 ns in sign-off. The worst setup paths
of the flow's final report and of sign-off's are recovery paths of the
synchronized reset from ``u_reset_sync.second_stage`` through its tree, which
each new layout builds anew; flat setup moved by 0.025 ns. The 16 new clock
gates are the G1 address and G2 capture gates of the eight banks. The ECO stage's 928 hold cells follow from its new target of
0.08 ns; release 1.0's stage added 145 cells at a target of 0.03 ns.

What is left
------------

The four lanes are now the largest consumer, 48.4 mW of 79.3 (61%). A lane
processes every pixel that it is given, and 30% of the pixels of the
workload lie outside the sector (233,790 of 790,528 in a frame), for which it
computes the whole bilateral filter and then outputs 0. Holding the lane's
row stages and accumulators still for a pixel with ``in_inside`` low, through
the clock gates that they already have, would save much of the lanes' power
spent on those pixels, since 8.7 of a lane's 12.1 mW are in its registers
and clock tree (run 67). That is a change of the lane, which this release
does not touch. At the top the clock tree and its gates (11.0 mW) come next;
the front pipeline's 23 stages are clocked for every issued pixel, inside the
sector or not.

Not run or not checked
----------------------

* The design relies on ``A_DOUT`` not changing sooner after an idle or write
  edge than the Liberty's clock-to-output arc (design review E5). The kit's
  datasheet does not state it and no simulation with the kit's model can
  show it; sign-off's hold check applies the arc at every edge.
* Power is sign-off's, from a simulation without cell delays, so glitch power
  is left out, and the lanes count with their own run's power.
* The ECO stage's hold target of 0.08 ns adds 928 cells, which draw part of
  the top's 17.1 mW of logic; their share was not separated.
* Runs 64 to 66 were not taken through DRC; run 68 was.
