Kamchatka-SC verification
=========================

The top-level testbench ``kamchatka_tb`` is self-checking. It drives both
streams, keeps a reference model of the whole datapath that follows the
specification bit for bit, and compares every output beat that a run checks,
``tlast`` and ``tuser`` included, with the model. The lane has no bench of its
own and is tested where it stands, in all four instances.

Runs
----

==========================  =====================================================
run                         what it shows
==========================  =====================================================
``+test=basic``             configuration, one frame, the first rows checked
``+test=r4``                a zero weight sum selects the bilinear estimate
                            (R4), and every intensity entry shows in a
                            checked pixel, with two tables of 64 distinct
                            values rewritten during rendering
``+test=r3``                clamped windows at the first and last lines of 128-
                            and 96-line frames, a one-line frame, a far apex (R3)
``+test=backpressure``      short and long ``m_axis_tready`` spells, no beat lost
``+test=r6``                reset at each of the 33 beats of a line packet (R6)
``+test=resets +seed=1``    reset alone, in traffic, at the minimum length, with
                            the front pipeline frozen full, after random traffic,
                            during a table write, with and without the
                            synchronization packet (S2, S3)
``+test=swap``              frame-start hold (R1), credit freezes at the swap
                            (R2), a geometry for each frame (S1)
``+test=workload``          line-paced input at 120 frames/s, one whole frame,
                            the rendering rate
==========================  =====================================================

The workload run measures 995 pixels per 1000 cycles from the first to the last
beat of a frame, against the goal of 944, and gives the activity for power.

Coverage and mutants
--------------------

Sign-off's coverage check reached 99.85% of lines and 99% of branches of the
top's RTL and 100% of both in the lane. Its mutant check caught, at each level,
30 of 30 mutants over all modules and 18 of 20 in control logic. The four
survivors change no port in the specified modes:

* ``u_cordic.sum_valid`` never reset. The advance enable is high during reset,
  since the reset clears the write request and restores the credits, so the
  register loads the cleared valid bit of the stage before it at the first
  edge inside the reset.
* ``u_stream_in.u_lane_config.cfg_valid`` never reset. It loads 0 at the first
  edge inside the reset, and each lane's registered write flag is cleared by
  the same reset at that edge.
* ``u_table.write`` never reset, in the lane. It reloads ``cfg_valid`` at every
  edge, which is 0 from the first edge inside a reset.
* ``u_table.write`` stuck at 1 in the gain's enable, in the lane. The
  registered address is 64 only after a gain word, and the registered data
  then holds that same gain until the next word, so the extra loads rewrite
  the gain with its own value.

The first two would differ only for a reset that spans no clock edge, which
only ``test_mode`` allows, and in scan modes every flop is loaded by the
chains. The lane's two would differ only for a reset that cuts a word already
passed towards the lanes, and the interface description does not fix which
entries of such a word are written, so no check is made there.

Scan and reset benches
----------------------

These run on netlists, outside the main bench, with ``make scan-checks``.

=======================  ========================================================
bench                    what it shows
=======================  ========================================================
scan shift               every chain, traced through the netlist, shifts a
                         pattern through at the 40 ns period, lane and top
scan capture             with zeros loaded into the reset synchronizer and
                         ``test_mode`` high, no flop is reset at the capture
                         edge (R5)
four-state reset         no top output is unknown from the internal reset on,
                         and ``m_axis_tdata`` is 0 while ``m_axis_tvalid`` is
                         low, on the RTL and both netlists
=======================  ========================================================

Each bench is shown to fail on a faulty copy of a good netlist: an open chain
link, a scan enable tied off, the test-mode reset bypass removed, and a reset
tied off at ``m_axis_tvalid``. The simulations have no delays, so shift timing
and hold on the lockup latches rest on the timing checks.

Equivalence
-----------

Sign-off's equiv check proves each level's final netlist equal to its
synthesized netlist, register by register, with ``scan_en`` at 0. Its rtl check
compares the final netlist with the RTL. Some compare points are not proved and
rest on 64 random runs of 20,000 cycles, so the rtl check is not a full proof
there: 192 of 5,432 in the lane (``estimate`` among them) and 90 of 25,811 in
the top, the product registers of the CORDIC's line scaling
(``u_cordic.line_high`` and ``u_cordic.line_low_upper``), in runs 37 and 38.
The lanes' ``scan_in`` pins stay on the top's ``scan_in`` ports as the RTL
connects them, so the macro inputs of all four lanes are proved as well.
