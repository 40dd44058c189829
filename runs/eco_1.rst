ECO 1, the frame-end flag (runs 56 to 61)
=========================================

ECO 1 adds the frame-end flag of release 1.1 to the top's release 1.0 final
layout. The files named here are those of release 1.1's commit, 53687c2;
from release 2.0 the change is part of the base RTL and testbench, and the
ECO's patches, script and configuration are retired. The RTL change is ``eco/rtl.patch``: ``end_on_flag`` joins the
geometry (a pending register and one in each buffer's copy), a register keeps
the frame-end flag of the line in use, and the completion rule takes the flag
in place of the line comparison when the frame's ``end_on_flag`` is set. The
layout change is ``flow/kamchatka_eco/frame_end.tcl`` on
``build/kamchatka/final.odb``, and the lane is release 1.0's.

The edit
--------

Synthesis had merged the completion rule into the next state of the two
buffer states and ``s_axis_tready``, and no net of the final netlist carries
``line_done`` or the whole line comparison. A random simulation of that logic
against the RTL's equations, on the release's netlist, found the two nets that
carry the comparison into it: bit 0's mismatch and the nor of the mismatches
of bits 1 to 6. The script finds both by query from the ``line_index``
registers, and checks that only the five completion registers read them,
before it changes anything. With ``end_on_flag`` in use a mux replaces the
match of bits 1 to 6 by the flag and a gate clears bit 0's mismatch, which
gives the new rule with one mux and one gate on the comparison.

=======================  ================  ==================================
cell                     type              function
=======================  ================  ==================================
``end_on_flag``          sg13g2_sdfrbpq_1  pending bit, word 1 bit 62
``geometry_0[116]``      sg13g2_sdfrbpq_1  buffer 0's copy
``geometry_1[116]``      sg13g2_sdfrbpq_1  buffer 1's copy
``line_flag``            sg13g2_sdfrbpq_1  flag of the held line
flag select              sg13g2_mux2_1     flag in use (header's or held)
writer select            sg13g2_mux2_1     copy of the writer's buffer
mode select              sg13g2_mux2_1     pending bit where a frame starts
match select             sg13g2_mux2_1     flag in place of bits 1 to 6
mismatch gate            sg13g2_nor2b_1    bit 0's mismatch cleared
=======================  ================  ==================================

Each new register is a scan flop that joins the chain of a neighbour of the
same word or copy right behind it, and shares that neighbour's clock leaf,
reset and scan enable. The start cells are locked, so legalization places only
the new cells, in sites that fill had held. The changed nets are routed again
incrementally, antennas are repaired (none were needed), fill is placed again
and the result is extracted. Release 1.0 has no spare cells, so the ECO
changes the base layers: nine cells are added and 19 fill cells replace the
fill that the new cells displaced.

Fanout of the shared nets (run 56)
----------------------------------

The first version put each register behind a fixed neighbour. It stopped with
four fanout violations, since the release's clock leaves and scan enable
buffers are built up to the library's default maximum fanout of 8::

    clkbuf_leaf_2__00633_/Y                   8      9     -1 (VIOLATED)
    load_slew9165/X                           8      9     -1 (VIOLATED)
    Error: frame_end.tcl, 552 the ECO leaves misses: 4 fanout violations

The script now takes, from the registers of the same word or copy ordered by
their distance from the field's neighbour, the first whose clock leaf, reset
and scan enable each have fewer than 8 loads. The chain of the top's scan
chain 1 grows from 1,844 to 1,848 flops, and the other chains keep their
lengths.

The layout (runs 57 and 58)
---------------------------

From ``build/kamchatka_eco/reports/frame_end.txt``::

    cells added by cause
      function        9
      hold            0
      repair          0
      antenna         0
      fill           19
    cells resized, fill aside: 0
    start cells moved or removed: 0
    nets routed again: 32

==============  ====================  ====================
scene           setup / hold,         setup / hold,
                release 1.0 (ns)      after the ECO (ns)
==============  ====================  ====================
slow            +1.045 / +0.278       +1.045 / +0.278
fast            +2.946 / +0.089       +2.946 / +0.089
shift_slow      +16.733 / +0.278      +16.733 / +0.278
shift_fast      +18.462 / +0.089      +18.462 / +0.089
==============  ====================  ====================

These are the flow's figures with its own extraction. At the changed
endpoints, the five completion registers, setup at the slow corner moves from
+1.239 to +1.240 ns and hold stays +0.684 (slow) and +0.245 ns (fast); the new
registers have +7.547 ns of setup and +0.204 ns of hold at worst. Each new
register hangs on its neighbour's leaf, and its clock arrives with it:

=====================  =====================  =====  =====  =====
register               neighbour              slow   fast   skew
=====================  =====================  =====  =====  =====
``end_on_flag``        ``line_last[3]``       3.444  1.429  0.000
``geometry_0[116]``    ``geometry_0[97]``     3.445  1.437  0.000
``geometry_1[116]``    ``geometry_1[11]``     3.413  1.426  0.001
``line_flag``          ``line_active``        3.397  1.419  0.000
=====================  =====================  =====  =====  =====

Arrival in ns; skew is the new register's arrival less its neighbour's, at
the corner where it is largest.

Sign-off's ``frozen`` check passes on placement, pins, pin order and outline
of the start, with cells_added 9, cells_moved 0, cells_removed 0,
cells_resized 0 and nets_rerouted 48 (sign-off counts a net whose wires
changed; the script's 32 are the nets that it gave up for routing). ``equiv``
against the resynthesis of the patched RTL passes (run 57). The 20 layout,
timing and structure checks of run 58 pass, with setup +1.294 ns and hold
+0.106 ns, as in release 1.0's run 53.

The ceiling on added cells is that resynthesis: the patched RTL synthesizes
to 22,210 cells against release 1.0's 22,093, 117 more, of which 4 are
registers. Synthesis restructures the whole top, so the difference is far
above what the change needs, and it bounds the ECO's own additions with room
for repair buffers that it did not need.

Flat timing, the lane budget in all four placed contexts, the scan shift and
capture benches and the four-state reset bench pass on the ECO's top with the
release's lanes (``make eco-flat-timing`` and ``make eco-scan-checks``). The
flat worst paths are those of release 1.0, from
``build/kamchatka_eco/reports/flat_fast.txt``::

    func_slow    setup     0.686  u_lane_3/u_divide.divisor[40]$_DFF_P_ -> u_lane_3/u_divide.remainder[74]$_DFF_P_
    func_fast    hold      0.089  u_weight_lookup.lookup_weight_lateral[13]$_DFF_P_ -> u_frame_store.g1_weight_lateral[13]$_DFF_P_

Function (runs 59 and 60)
-------------------------

The rtl check of the ECO's netlist against the patched RTL passed, with 90 of
25,823 compare points resting on random runs (run 59). The first run of the
ECO's bench checks (run 60) failed sign-off's design check, which allows 12
bench runs, since the patch first had four new runs::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/runs: 13 runs (at most 12)

The run ``frame_end_resets`` now follows ``frame_end`` in one run after a
reset. Its bench, coverage and mutant checks passed in that run; the one
control survivor is release 1.0's ``u_stream_in.u_lane_config.cfg_valid``,
argued in the verification notes.

Whole sign-off and the record (run 61)
--------------------------------------

Run 61 was the ECO's whole sign-off with ``--record`` on commit 453a4e9. It
wrote the ECO's figures into ``runs/signoff.csv`` and passed 30 checks; the
gatesim check failed one bench run on both netlists::

    FAIL  gatesim      22 of 24 items passed, 557 s
            fail synth/test=frame_end_rules: fails from seed1, seed2, seed3, ones: BENCH FAIL
            frame_end_rules at cycle 1261: pixel (472,0) of acoustic frame 0 is 184, model 0

The run's first epoch shows a one-line frame whose window reads lines that
nothing had written since power-up. The RTL's memory model starts at 0, as the
reference model does, and the netlist runs start at a random state, so the
run depended on a state that the specification leaves unknown. The run now
first writes a whole frame into the writer's buffer, whose content the reset
that follows keeps, and the gatesim check then passed on both netlists in all
four starts. The RTL and the layout did not change.

Release 1.1 (runs 62 and 63)
----------------------------

Run 62 was ``make signoff`` on a clean checkout of commit 53687c2. It rebuilt
the lane, release 1.0's top and the ECO's top, whose databases match those of
the earlier runs byte for byte (``final.odb`` of the top 94,478,986 bytes, as
in run 53), passed the own scripts and their failing cases on both tops, and
ended in ``SIGNOFF PASS`` for ``kamchatka_lane``, ``kamchatka`` and
``kamchatka_eco``; ``make views`` built and read back the ECO's top views
with the others. Run 63 was sign-off's release run on the ECO's configuration
with the ECO built from the same commit: ``SIGNOFF PASS``, 32 checks passed,
with the notes that the kit's extra DRC rules were not run on a release of
over 10,000 cells and that density was not checked (no metal fill).

From run 63::

    PASS  frozen       4 of 4 items passed
    PASS  goals        3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_pixels_per_kcycle=995 synth_cells=22198 ... power_mw=148.22 period_ns=10
      setup_slack_ns=1.2936 hold_slack_ns=0.10585 timed_endpoints=34474
    SIGNOFF PASS kamchatka_eco: 32 passed; not applicable: rebuilt, faults

=================================  ==================  ==================
figure                             release 1.0 top     ECO 1 top
=================================  ==================  ==================
cells added / moved / removed      none                9 / 0 / 0
nets routed again (sign-off)       none                48
setup / hold, sign-off             +1.294 / +0.106 ns  +1.294 / +0.106 ns
flat setup slow / hold fast        +0.686 / +0.089 ns  +0.686 / +0.089 ns
clock insertion, slow              2.616 to 3.522 ns   2.616 to 3.522 ns
static IR drop, worst rail         0.258%              0.258%
DC current, worst ratio            0.260               0.260
power, workload                    148.2 mW            148.2 mW
rendering rate                     995                 995
bench runs                         9                   12
mutants, all / control             30 / 30, 18 / 20    30 / 30, 19 / 20
rtl points on random runs          88 (run 53)         90 (run 61)
=================================  ==================  ==================

The mutant check drew one mutant in the new code (``input_data[9]`` stuck at 1
where ``line_flag`` loads it), which ``test=frame_end`` caught. The one control
survivor is release 1.0's ``u_stream_in.u_lane_config.cfg_valid``, argued in
the verification notes. Nothing of release 1.0 changed: its lane and top were
rebuilt and signed off in run 62 with the figures of run 53.
