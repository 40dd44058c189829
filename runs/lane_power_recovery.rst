Lane power recovery
===================

Release 3.0 clocks each lane register only in the cycles in which it loads a
pixel's value, and holds the filter's registers still for pixels outside the
sector (specification, section Lane registers). Function, ports, latency,
cadence, the lane budget set and both outlines are release 2.0's. The runs are
72 to 80 in the run table.

Lane power
----------

Release 2.0's lane drew 12.11 mW in the workload run (sign-off's power, run
68, activity through ``u_lane_0``). The divide, the boost, the carried flags
and the bilinear rows took an edge in every cycle, although a pixel enters
each stage once in four cycles, and the 30% of pixels outside the sector ran
the whole filter. The split below is ``make lane-power`` on each run's
sign-off reports (``power/instances.tsv`` by RTL name, and the pin activity
that sign-off annotates for the clock edges).

===================================  =================  =================
figure                               release 2.0        release 3.0
                                     (run 68)           (run 74)
===================================  =================  =================
power                                12.108 mW          7.800 mW
internal                             8.066 mW           5.106 mW
switching                            4.039 mW           2.692 mW
leakage                              0.003 mW           0.003 mW
clock                                2.012 mW           1.482 mW
sequential                           6.705 mW           4.105 mW
combinational                        3.391 mW           2.213 mW
taps, 504 registers                  3.243 mW           2.374 mW
divide, 257 registers                1.541 mW           0.410 mW
boost, 46 registers                  0.255 mW           0.064 mW
intensity table and gain             0.093 mW           0.023 mW
input register, 205 registers        0.276 mW           0.225 mW
row and sum registers, 144           0.852 mW           0.653 mW
estimate, held values and flags      0.259 mW           0.113 mW
valid pipelines and output           0.185 mW           0.244 mW
clock tree and gates                 2.012 mW           1.482 mW
register clock edges gated off       41.0%              67.3%
===================================  =================  =================

The valid pipelines grew by the ten flops of ``inside_stage``, which run on the
free clock. In the workload the divide and boost still take an edge for each
pixel outside the sector; they reload the values that they hold, so only
their clock pins toggle (design review L1).

Layouts
-------

The first lane layout (run 72) came out larger, 879.36 x 442.26 um (388,904
um2, over the locked outline goal of 385,000 um2), because the floorplan sized
the core from each synthesis at 62% and the 13 new clock gates added cells.
The core is now frozen at release 2.0's 114 rows of 1796 sites, and the lane
holds 62.8% of it after routing. It closes under the unchanged budget set, and
its own tree reaches its flops in 0.925 to 1.195 ns at the slow corner
(budget 1.4 ns). Run 73, the lane's first sign-off, passed every check but
the record (power and wire length moved), and run 74 wrote the new figures
with ``SIGNOFF PASS``.

The top was laid out again around the new lane views. Its first layout
stopped in routing on a ring (a net closed on itself through a hold cell's
pin beside lane 0), which routing again did not remove; the router's hook
now tries other seeds and then moves the cell under the ring. Run 75, the
top's first sign-off, failed electrical only::

    FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 5 pins over; worst
        u_weight_lookup.u_range_table.gen_word[1].u_gate.u_cell/SCE 2.529 ns (at most 2.507)

``scan_en`` is held by case analysis in both modes, and the router's timer
neither estimates nor repairs such a net, while sign-off measures its slew.
A buffer left by repair drove eight loads 1.3 mm apart. The CTS stage now
estimates and repairs the trees of the ports in ``constant_port_repair`` once
with the case lifted, and the ECO stage judges and repairs them on the routed
database the same way, with their paths left untimed. A second electrical
miss followed on the next layout (run 76, ``--only electrical,slack``): one
tie cell, merged by repair and buffered through two inverters, reached seven
CORDIC flops 1.5 mm away at 2.849 ns. Each tie load now gets its own tie
beside it. That layout clocked its earliest flops at 1.277 ns at the fast
corner and left SRAM 0 only 0.300 ns ahead, so the clock trunk delay went from
0.8 to 0.9 ns. On the fifth layout the ECO found 14 slew and 9 capacitance
misses on the ``scan_en`` tree and mended them with 19 buffers, and sign-off's
electrical and slack checks passed. Run 77 is the top's whole sign-off of
that layout with ``--record``.

Run 78 is ``make signoff`` on a clean checkout of 03a8747 (64 minutes at
four threads). It ran the frame store's and the lane's benches with their
broken copies, the bank-read count (0.248 a cycle, as in release 2.0), both
flows to the same final DEFs as runs 74 and 77, flat timing, the lane budget,
scan, reset and DC current checks with their failing cases, the drop-in
case and the hand-off views, and ended::

    SIGNOFF PASS kamchatka_lane: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS kamchatka: 31 passed; not applicable: frozen, rebuilt, faults
    figures: ... power_mw=62.107 period_ns=10 setup_slack_ns=0.98274 hold_slack_ns=0.08705 ...

``make drop-in`` then compared its abstracts and top DEF with release 2.0's:
125 pins, 243 lane pins and 12 macros, 0 differences. Runs 79 and 80 are the
release runs of the lane and the top on run 78's layout.

The top's hold cells
--------------------

Release 2.0's ECO stage added 928 hold cells (875 ``sg13g2_buf_1``; run 68)
to mend hold up to 0.08 ns, with 0.15 ns more on the ``s_axis`` inputs. They
were traced on that database by comparing the netlists before and after the
stage and timing each new cell's endpoint:

==================================  =====  =========  ========================
cause                               cells  endpoints  slack before the ECO
==================================  =====  =========  ========================
repair's padding, endpoint met      840    722        0.080 to 0.304 ns
0.08 ns already
``s_axis`` port target of 0.23 ns   86     59         0.107 to 0.213 ns
the one endpoint under 0.08 ns      2      1          0.077 ns
==================================  =====  =========  ========================

596 of them sat on scan data pins and 328 on D pins, in ``u_weight_lookup``
(305), ``u_stream_in`` (297), ``u_frame_store`` (149) and ``u_cordic`` (114),
all on paths launched and captured by ``clk`` on the rising edge, found in
the func mode's fast scene. They drew 63.9 uW in the workload, 63.3 uW of it
in the padding. No endpoint missed hold before the ECO, in the flow or flat.

The causes were not in the clock tree or the placement. The ``s_axis``
capture registers sit on 14 leaves whose mean arrival is within 0.006 ns of
the top's mean, 102 to 1380 um from their ports. Two causes lay in the flow:

* The router's hold repair pads every endpoint once any one lies under the
  margin. The ECO now passes it the option that mends only missed endpoints
  (``tools/hooks/eco.tcl``); repeated on release 2.0's routed database that
  alone gave 56 cells for 928.
* Flat timing read the constraints before the parasitics, so the register
  nearest the mean clock arrival, from which the input delays count, was
  picked on unwired arrivals, among which the lanes' registers looked late.
  Its reference came 0.075 ns ahead of the flow's, so flat hold at the input
  ports read that much less than the flow's scene, which the 0.15 ns port
  target made up for. Flat timing now reads the constraints after the
  parasitics.

The target is then set from the requirement, flat hold of at least 0 at the
fast corner with the constraints' 0.05 ns uncertainty in every slack, and the
measured difference between the flow's scene and flat timing. On the first
release 3.0 top, every register, lane, SRAM and clock-gate endpoint agreed
within 0.0003 ns, and the ECO's parasitics equalled the final ones. Every input
port read 0.0334 ns less in flat timing, since flat timing picks its
reference among all flops, lanes included, whose registers arrive 0.069 ns
ahead of the top's once wired, and the flow sees the top's registers only.
Output ports read better in flat timing. The ECO therefore mends hold to
0.01 ns (a guard for the nets that it routes again) with 0.04 ns more on the
input ports, counted from the same reference register as the constraints.
On the second top layout the gap was 0.043 ns, and flat hold from
``s_axis_tdata[18]`` came to +0.008 ns, so the gap moves with the layout.

On the final top the ECO adds no hold cell (run 77). The tree and routing
stages insert 514 and 549 hold buffers (1,063 in the final netlist) against
357 and 295 in release 2.0; their endpoints are mostly scan data and D pins
of short register-to-register paths, since the new top's placement and tree
differ. Repeated on the routed databases without padding, the routing stage
would insert about 219 fewer; that stage keeps the padding in this release.

Figures
-------

Release 2.0's figures are those of run 68 (its flat timing and the ECO
report of that layout), release 3.0's those of run 78, which rebuilt the
layouts of runs 74 and 77 and repeated their sign-off figures.

=======================================  ====================  ====================
figure                                   release 2.0           release 3.0
=======================================  ====================  ====================
top power, workload                      79.26 mW              62.11 mW
lanes, four                              48.43 mW              31.20 mW
SRAMs                                    2.73 mW               2.73 mW
top logic                                17.08 mW              17.02 mW
top clock tree and clock gates           11.01 mW              11.16 mW
top internal / switching                 22.38 / 8.42 mW       22.50 / 8.39 mW
top sequential / combinational           14.28 / 2.80 mW       14.17 / 2.85 mW
top macro (lanes and SRAMs)              51.16 mW              33.93 mW
lane setup / hold, sign-off              +0.735 / +0.058 ns    +0.764 / +0.076 ns
top setup / hold, sign-off               +0.789 / +0.126 ns    +0.983 / +0.087 ns
flat setup (slow) / hold (fast)          +0.661 / +0.097 ns    +0.875 / +0.066 ns
lane cells, synthesis / placed           12,226 / 13,785       12,258 / 13,987
top cells, synthesis / placed            22,340 / 32,929       22,312 / 33,145
lane cell area, utilization              231,205 um2, 62.2%    233,305 um2, 62.8%
top cell area                            726,344 um2           729,607 um2
lane's own tree, slow                    0.959 to 1.223 ns     0.925 to 1.195 ns
insertion to any flop, slow              2.635 to 3.486 ns     2.594 to 3.477 ns
SRAM clock advance, slow / fast          1.087 / 0.410 ns      1.015 / 0.378 ns
top hold cells, all stages               1,580 (153.4 uW)      1,063 (98.3 uW)
top ECO stage, hold cells                928                   0
lane / top static IR drop                0.059% / 0.250%       0.026% / 0.156%
=======================================  ====================  ====================

The lane's flop count rose from 1,807 to 1,817, and its two chains hold 909
and 908 flops. The top's eight chains were stitched again with the new lane
segments (section Scan of the integration notes).

Each lane's worst boundary slack in the new top, from flat timing (setup at
the slow corner, hold at the fast corner; runs 68 and 78):

==========  ==========================  ==========================
lane        release 2.0, in / out       release 3.0, in / out
==========  ==========================  ==========================
u_lane_0    +2.056 / +0.193,            +1.957 / +0.199,
            +2.191 / +0.432             +2.704 / +0.256
u_lane_1    +1.732 / +0.221,            +2.059 / +0.217,
            +2.056 / +0.465             +2.599 / +0.307
u_lane_2    +2.626 / +0.170,            +1.086 / +0.201,
            +1.964 / +0.475             +2.606 / +0.340
u_lane_3    +2.781 / +0.153,            +1.132 / +0.149,
            +1.984 / +0.450             +2.600 / +0.376
==========  ==========================  ==========================

Each cell gives the inputs' setup and hold slack, then the outputs'. The
lane budget holds in all four contexts at both corners in both modes
(``make lane-budget``, run 78).

Largest consumer left
---------------------

The lanes are still the largest consumer, 31.20 of the top's 62.11 mW. In
each lane the taps' 504 registers take 2.37 mW and its clock tree and gates
1.48 mW. In each of the four slots every inside pixel still moves its tap
value through four registers (``spatial_tap``, ``difference_tap``,
``lookup_tap``, ``weight_tap``) and its spatial weight through three, which a
lane that read the held input register at the weighting stages would not
need. The top's own logic (17.02 mW), most of it
the CORDIC and the weight lookup that run for every pixel, and its clock tree
(11.16 mW) come next. Outside pixels still pass through the CORDIC, since the
sector test is its result.

Not checked
-----------

* The split by register group rests on sign-off's per-instance power, which
  leaves glitch power out (its note), as the totals do.
* The flow-to-flat difference was measured at the fast corner only, on the
  first and second release 3.0 tops.
* The routing stage's padding was measured by repeating its repair without
  routing; no layout was built with it off.
