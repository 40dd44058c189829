ECO stage and flat hold at the input stream (runs 41 to 43)
===========================================================

Both levels now pass an ECO stage between routing and the final stage
(``flow/lib/eco.tcl`` with each level's targets in ``flow/NAME/eco.tcl``). It
reads the routed database with the parasitics extracted after routing, times
both modes at the slow and fast corners, and repairs what falls under the
level's targets, with every cell in place locked. It then routes the changed
nets incrementally, repairs antennas, fills and extracts again. Its report
(``reports/eco.txt``) gives what it found, what it changed and the figures
before and after. Both levels aim at 0.05 ns of setup and 0.03 ns of hold,
because the flow's extraction reads hold up to 6 ps under sign-off's.

Flat hold at the input stream
-----------------------------

Flat timing of run 36 closed hold by 0.022 ns, on ``s_axis_tdata[61]`` into
``u_stream_in.input_data[61]`` at the fast corner, while the top's own sign-off
had +0.094 ns on another path. The two analyses time the same path with the
same capture clock, and differ only in where the input delay is counted from.
The SDC counts every port budget from the register nearest the mean clock
arrival (sign-off's ``at_mean_arrival``). Timed alone, the top sees only its
own registers, and the lanes are abstracts. Flat timing sees every flop, and
the 7,228 lane flops arrive early, 1.16 to 1.42 ns at the fast corner::

    top alone    reference u_frame_store.bank_address[6][0]   1.289 ns   hold 0.148 ns
    flat         reference u_lane_0/sum_estimate[0]          1.163 ns   hold 0.022 ns
    capture      u_stream_in.input_data[61]/CLK              1.459 ns   both

The stream's capture registers sit on a late leaf of the top's tree (1.459 ns
against 1.161 to 1.494 ns for all flops), so the 0.126 ns by which the flat
reference comes earlier takes most of their margin.

The top's ECO therefore asks the stream inputs (``s_axis_tdata``,
``s_axis_tvalid`` and ``s_axis_tlast``) to keep 0.15 ns more hold than its
margin, 0.18 ns in all, which leaves more than 0.05 ns flat. It repairs them
with the minimum input delay lowered by 0.15 ns for the repair alone, against
the same reference register, and restores the constraint before it times the
result. The lane's ECO found nothing under its targets and passed its
database on unchanged, so the lane's final DEF and views kept their hashes.

From ``build/kamchatka/reports/eco.txt``::

    found: hold 0.148 ns from s_axis_tdata* s_axis_tvalid s_axis_tlast, 0.180 ns wanted
    changed:
      added: 167 (sg13g2_dlygate4sd3_1 2 sg13g2_dlygate4sd2_1 39 sg13g2_buf_2 2 sg13g2_buf_1 124)
      resized: 0
      moved in legalization: 0
      nets routed again: 296, antenna diodes: 0
    left: nothing below the targets

=================================  ===============  ===============
figure                             before (run 36)  after (run 41)
=================================  ===============  ===============
stream input hold, top alone       +0.148 ns        +0.278 ns
stream input hold, flat            +0.022 ns        +0.166 ns
flat hold, whole design            +0.022 ns        +0.092 ns
flat setup, slow                   +0.558 ns        +0.558 ns
top setup, slow (flow)             +0.585 ns        +0.584 ns
top hold, fast (flow)              +0.062 ns        +0.092 ns
top setup / hold, sign-off         +0.721 / +0.094  +0.721 / +0.094
routing violations, antennas       0, 0             0, 0
=================================  ===============  ===============

The flat hold now rests on scan data paths inside the range table
(``u_weight_lookup.u_range_table``, ``SCD`` pins, 0.092 ns), as in the top's
own sign-off. Every lane boundary slack of flat timing is what it was before
the ECO, to the picosecond, in both modes at both corners (lane inputs +0.182
to +0.209 ns hold at the fast corner, outputs +0.638 to +0.712 ns), and
``make lane-budget`` holds the lane budget against all four contexts. The
closest figure is still the ``cfg_*`` input edge, 0.343 ns in place against
0.398 ns in the budget at the fast corner.
The top's sign-off figures come from the release run (run 43).

No layout of either level has left the ECO a miss. Its stop on one is shown
by ``tests/cases/eco_miss``, the routed lane under a budget whose data inputs
arrive 12 ns after the edge. ``make check-eco-case``, which ``make signoff``
runs, passes only if the stage stops there::

    found: setup -4.155 ns in slow; setup -3.057 ns in fast
    left: setup -4.155 ns in slow; setup -3.057 ns in fast
    Error: eco.tcl, 278 the ECO leaves misses: slow setup -4.155 hold 0.312; fast setup -3.057 hold 0.070
