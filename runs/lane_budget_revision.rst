Lane budget revision (runs 31 to 39)
====================================

The lane was signed off under its first budget, written before any layout. This
pass measured the four placed contexts from the flat layout, revised the budget
once from the worst of them, re-closed the lane under it and rebuilt the top
against the new lane.

The first budget in its contexts
--------------------------------

``make lane-context`` reads the flat layout of run 26 (flat timing run 29) and
reports, for each lane instance and port group, what the top presents at the
lane's pins. Delays count from the mean clock arrival at that lane's registers,
as the lane's own budget does. ``make lane-budget`` holds the lane's constraints
to the worst of the four. Against the first budget, at the slow corner in
``func``::

    group      figure        budget   context  verdict
    in_*       slew_max       0.045     0.546  fails
    cfg_*      slew_max       0.046     0.741  fails
    scan_in*   slew_max       0.047     0.606  fails
    out_*      load_max      20.000    32.282  fails
    scan_out*  delay_max      6.091     6.882  fails
    scan_out*  load_max      20.000    39.045  fails

and in ``shift`` the reset (14.2 ns against 10.0 ns), the scan inputs (11.0 ns)
and the scan outputs (21.9 ns) were over too. The first budget drove the inputs
with a buffer and no wire behind it, so its edges were ten times faster than
those that the top's long lane buses deliver. The delays of the data inputs and
outputs were far more than the contexts need (0.87 ns and 1.99 ns against
6.0 ns each). This input stands in ``tests/cases/budget_first_set``, and the
budget check fails on it in every run of ``make signoff``.

Drafts of the set
-----------------

A first draft took the run 29 contexts with 0.2 ns added (run 31). The top,
laid out again on the lane closed under it, moved the contexts by more than
that: the reset by 1.26 ns, since its buffer tree is built anew with each top
layout, the data outputs by 0.51 ns and the scan inputs by 0.42 ns. The lane's
own tree also came out shorter (1.05 ns in place against 1.19 ns), so the
lanes' flops moved ahead of the top's, and flat timing missed hold by 0.051 ns
on ``s_axis_tdata`` and by 0.022 ns into lane 3's first scan flop.

The second draft took the worst of both top layouts, with 0.5 ns added to each
maximum and 1.0 ns to the reset's, and served the lanes 1.05 ns ahead, their
own tree in place. Its lane's global route left one edge beside the divider a
track over (run 32), so the lane's Metal3 now keeps back 0.1. Runs 33 and 34
then showed two faults of the checks rather than of the set. The top's layout
stages did not hash the lane's views, so the top of run 31 stayed in place
under the new lanes; they now do. The budget check read the inputs at the
ports, ahead of the driving cell's delay, so it passed minima that the lane
did not see; it now reads them at the pins that each port drives. Flat timing
missed hold into lane 3's first scan flop by 0.026 ns, and the scan inputs'
minimum went to -0.8 ns, since they come straight from the top's scan pins and
are counted from the top's own mean clock, which moved against the lanes'
between layouts. With that, the lane and the top were laid out again (run 35).

The revised set
---------------

=================  ======================  ======================
item               first set               revised set
=================  ======================  ======================
``in_*``           0.0 / 6.0 ns            -0.3 / 1.5 ns
``cfg_*``          0.0 / 6.0 ns            -0.1 / 4.3 ns
``rst_n``          0.0 / 6.0 ns            0.0 / 5.3 ns
``scan_in``        0.0 / 6.0 ns            -0.8 / 6.0 ns
``out_*``          0.0 / 6.0 ns            0.0 / 3.1 ns
``scan_out``       0.0 / 6.0 ns            0.0 / 7.6 ns
input drive        buffer, no wire         buffer into 0.30 pF
input edges, slow  0.05 ns                 0.95 ns
output load        20 fF                   50 fF
clock latency      1.6 ns                  1.4 ns
=================  ======================  ======================

Delays are ``func`` minimum and maximum. In ``shift`` the reset has 16.7 ns,
the scan inputs 12.0 ns and the scan outputs 22.6 ns, and every other figure is
as in ``func``. The lane closed under the set with no layout change beyond its
repairs: setup +0.719 ns (the scan input into its first flop, behind the hold
buffers that the -0.8 ns minimum asks for), hold +0.076 ns, 62.3% utilization,
and its whole sign-off passed (run 37)::

    SIGNOFF PASS kamchatka_lane: 27 passed; not applicable: frozen, macros,
    rebuilt, levels, goals, faults, record

On the top laid out against the new lane (run 35), the budget holds in every
context, mode and corner. The closest figures, at the slow corner in
``func``::

    group      figure        budget   context  verdict
    cfg_*      slew_max       0.953     0.818  holds
    scan_out*  delay_max      7.665     7.478  holds
    in_*       delay_min      0.281     0.460  holds

The closest of all is the edge at the configuration inputs at the fast corner,
0.398 ns in the budget against 0.343 ns in place.

Boundary slack before and after
-------------------------------

Worst slack in ns through each instance's pins in flat timing, setup at the
slow corner and hold at the fast corner, over both modes: before is run 29 on
the first budget, after is run 36 on the revised one.

==========  ===============  ===============  ===============  ===============
instance    in, setup        in, hold         out, setup       out, hold
==========  ===============  ===============  ===============  ===============
u_lane_0    +3.488 / +1.480  +0.166 / +0.209  +2.461 / +1.580  +0.446 / +0.638
u_lane_1    +4.139 / +1.712  +0.161 / +0.182  +2.226 / +1.829  +0.475 / +0.643
u_lane_2    +4.203 / +2.684  +0.143 / +0.199  +2.159 / +1.447  +0.411 / +0.712
u_lane_3    +4.439 / +2.828  +0.090 / +0.190  +2.189 / +1.896  +0.390 / +0.640
==========  ===============  ===============  ===============  ===============

Each cell gives before / after. Setup through the lanes fell, since the hold
buffers on the lanes' inputs now take part of the cycle that the first
budget's late inputs had left unused, and the top's clock now reaches the lanes
0.05 ns later. Hold rose at every lane input. For the whole design flat timing
gives setup +0.558 ns and hold +0.022 ns (run 36), against +1.056 ns and
+0.068 ns in run 29; the worst setup path is the ``m_axis_tready`` input into
the output FIFO's fill count, 16 stages of logic behind a 5.5 ns input delay.
Clock insertion is 2.64 to 3.35 ns at the slow corner, within 4.6 ns.

Not checked
-----------

The contexts come from two top layouts and this one. A later top layout moves
them again, by up to 1.26 ns for the reset in these runs, and only a new run of
``make lane-budget`` shows whether it still fits the set.

Whole sign-off of the top
-------------------------

The top's whole run with ``--record`` on the revised lane (run 38)::

    PASS  slack        48 of 48 items passed
          setup/func/slow_1p08V_125C 0.72122 ns, m_axis_tready to
          u_output_merge.u_fifo.fill[4]
          hold/func/fast_1p32V_m40C 0.093651 ns
    PASS  ir           2 of 2 items passed, 597 s
          drop/VSS 0.25275 % (at most 2)
    PASS  lvs          11 of 11 items passed, 806 s
    PASS  drc          3 of 3 items passed, 2301 s
          note: density was not checked
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS kamchatka: 30 passed; not applicable: frozen, rebuilt,
    faults, record

The top draws 148.9 mW in the workload, the lanes counted with their own run.

Clean sign-off run
------------------

``make signoff`` on a fresh clone of commit 7016022, with an empty build folder
(run 39, 53 minutes on four threads), rebuilt both levels to the same DEF as
runs 35 to 38, passed flat timing, the lane context and budget checks with
their two failing cases, the scan, capture and reset benches and the supply
source check, and then::

    PASS  record       15 of 15 items passed
    SIGNOFF PASS kamchatka_lane: 28 passed; not applicable: frozen, macros,
    rebuilt, levels, goals, faults
    PASS  record       15 of 15 items passed
    SIGNOFF PASS kamchatka: 31 passed; not applicable: frozen, rebuilt, faults

The commit after it moved shared procedures of the context and budget scripts
into one file, and their reports came out the same.
