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
``+test=config_reset``      minimum resets that cut intensity, gain, range and
                            lateral words at every edge from before the beat
                            is accepted to after the last entry is written,
                            78 words in six rounds, one frame a round
``+test=swap``              frame-start hold (R1), credit freezes at the swap
                            (R2), a geometry for each frame (S1)
``+test=workload``          line-paced input at 120 frames/s, one whole frame,
                            the rendering rate
==========================  =====================================================

From release 1.1 the reference model follows the frame-end flag, and three
runs are added. They came with ECO 1 as a patch of the testbench, and from
release 2.0 they are part of the testbench itself:

=============================  ==================================================
run                            what it shows
=============================  ==================================================
``+test=frame_end``            a reversed frame ended by the flag on line 0, a
                               one-line frame, flags ignored with
                               ``end_on_flag`` clear, flagged lines and flagged
                               frame-start lines cut by a reset after 0 to 4
                               beats, and a reset between the flag and the swap
``+test=frame_end_rules``      each outcome of the interface description's table
                               of the flag, each in an epoch after a reset
``+test=frame_end_alternate``  frames alternating between the two rules,
                               reversed and forward, each checked on the output,
                               and a flagged one-beat frame-start line held
                               until the swap
=============================  ==================================================

The three runs fail on release 1.0's RTL and pass on the RTL from release 1.1
on, and the other nine pass on both. From release 1.1 the ``basic`` run writes
geometry word 1 bit 62 as 0, which release 1.0's ``basic`` set as an ignored
bit (design review E4). The held flagged frame-start line with data beats is seen held and
then cut by a reset, but its completion is not observed, since showing it
would take a third frame time. A reset between the flag and the swap is tested
only while a frame renders, since with the sequencer idle the swap follows
within one or two cycles.

The workload run measures 995 pixels per 1000 cycles from the first to the last
beat of a frame, against the goal of 944, and gives the activity for power.

The config_reset run follows the rule for a cut word in the interface
description. Each round writes every table and the gain, then cuts one gain
word, two range words, two lateral words and all eight intensity words, each in
a packet of its own that carries the earlier words of its target unchanged. The
words are cut from the last one down, so that no later packet rewrites a cut
word. The internal reset asserts from 1 edge before the word's accepting edge up
to 11 edges after it for an intensity word, 4 for a gain word and 3 for a range
or lateral word, and the bench checks the edge of every accepted beat and of the
reset against these offsets. Every entry of a cut word differs between its old
and new value (intensity entries by 128, spatial entries inverted, gain 0
against 0x08). After the round a checkered frame is rendered, and rows are
checked until, in each lane, some pixel would differ had any cut word kept one
entry more or one entry fewer. Two to six rows were needed in each round, and
every intensity entry is seen both cut and written. The run takes 49,435 cycles
(0.6 s). It does not cut geometry words, since the geometry copies reset, and
it does not cut a word while a frame renders or with a reset longer than the
minimum.

Memory test
-----------

The memory test's checks were written from the specification and the
interface description by a writer who did not write the RTL. A monitor in the
testbench applies the start rule edge by edge and checks ``bist_done``, every
``bist_fail`` bit and the halted ``s_axis_tready`` in every cycle of a test,
and a March C- model predicts the edge at which each injected fault must raise
its SRAM's fail bit. Faults are injected by the testbench's own layer around
the kit's SRAM model (``tb/kamchatka_sram_faults.sv``), which reads them from
a package of the testbench and leaves the model as it is when none is set.

Sign-off takes at most twelve runs, and reads figures and runs the netlists
only on those twelve, which release 3.0's runs fill. Their checks, lengths,
seeds and tolerances are unchanged, and the run ``basic`` gains one phase
after its last check: a reset, a fault-free test from idle that prints
``FIGURE memory_test_cycles`` (20,490, held by a goal of sign-off), and a
frame after the reset. The other runs belong to the same testbench and are
listed to sign-off as an extra bench, which counts for coverage and mutants
but not at a release; ``make -f tb/bench.mk bench`` runs all sixteen.

==========================  =====================================================
run                         what it shows
==========================  =====================================================
``+test=memory_traffic``    a start in a line packet with the output FIFO full
                            and ``m_axis_tready`` low: the beat at edge 0 is the
                            last taken, exactly 16 beats leave after it, every
                            beat stays stable until taken, and the test ends at
                            edge 20,490; after the reset a frame renders while
                            the next is written; a start at intensity word 4
                            keeps words 0 to 4
``+test=memory_resets``     15 resets: in the drain, in M0 to M5 of both
                            backgrounds, at edges 20,489 and 20,490, each
                            followed by a frame against the model;
                            ``bist_start`` high through a reset starts nothing;
                            a start at the earliest edge after a reset
``+test=memory_faults``     one fault in each SRAM, each raising its own bit at
                            the predicted edge; rises during a test and at edge
                            20,490 ignored; a new rise without a reset clears
                            the result; a sweep with a fault on each of the 64
                            bits
``+test=memory_scan``       scan shift and capture with traffic, the reset, a
                            fault-free test, and an input beat held from before
                            ``bist_done`` that is not taken until the reset
==========================  =====================================================

The faults, the edges at which they were found and the broken controllers
(a descending element run ascending, one data bit left out of the compare,
both failing ``memory_faults`` in ``make memory-test-cases``) are in the run
record Memory test. The run ``memory_power`` is no run of the bench: it is one
fault-free test from reset, whose activity gives the test's power in
sign-off's power check (``-D activity=memory_power``).

The monitor's checks are off during scan shift and capture, the input beat
after ``bist_done`` is offered from edge 20,487 and held rather than first
offered in the cycle after the rise, and the resets inside an element fall at
a random point of its middle half. While the block is halted, the monitor
clears the state of the existing check that ``s_axis_tready`` rises again
after an intensity or gain word, since the halt holds it low; that check's
code is unchanged. The frame store's inputs of the multiplexer are tested by
no run (design review M5).

Coverage and mutants
--------------------

Sign-off's coverage check reached 99.85% of lines and 99% of branches of the
top's RTL and 100% of both in the lane. With the config_reset run, its mutant
check caught 30 of 30 mutants over all modules at each level, and in control
logic 18 of 20 in the top and 20 of 20 in the lane. The two survivors, both in
the top, change no port in the specified modes:

* ``u_cordic.sum_valid`` never reset. The advance enable is high during reset,
  since the reset clears the write request and restores the credits, so the
  register loads the cleared valid bit of the stage before it at the first
  edge inside the reset.
* ``u_stream_in.u_lane_config.cfg_valid`` never reset. It loads 0 at the first
  edge inside the reset, and each lane's registered write flag is cleared by
  the same reset at that edge.

Both would differ only for a reset that spans no clock edge, which only
``test_mode`` allows, and in scan modes every flop is loaded by the chains.

In release 2.0 (run 71, the top's release run) coverage reached 99.86% of
lines and 99.07% of branches of the top's RTL, and the mutant check caught 30
of 30 over all modules and 19 of 20 in control logic. The survivor is
``u_stream_in.u_lane_config.cfg_valid``, argued above; ``u_cordic.sum_valid``
was not among the survivors. 24 mutants were set aside by sign-off's rule
(idle RAM pins, reads that no output uses, word order or scan mode) and
redrawn; sign-off does not list which. Four drawn mutants of the frame
store's tag logic (the outside term and the compare of ``read_hit``, the
read enable, a bank's read into its address gate) were caught by the
testbench. The tag logic's faults that change a pixel only in rare orders (no
clear on a write, no clear on reset) are caught by the frame store's own
bench, whose broken copies show it; sign-off's mutant check does not run
that bench.

The lane's two former survivors are caught by the config_reset run.
``u_table.write`` without its reset writes one more entry of a cut intensity
word after the reset asserts. With ``u_table.write`` stuck at 1 in the gain's
enable, the gain is loaded from the registered address and data that a cut
gain word leaves behind, although the word never reached the gain.

=============  ===========  ===========  ======================================
level          all modules  control      survivors
=============  ===========  ===========  ======================================
top, 1.0       30 of 30     18 of 20     ``u_cordic.sum_valid``,
                                         ``u_stream_in.u_lane_config.cfg_valid``
top, 2.0       30 of 30     19 of 20     ``u_stream_in.u_lane_config.cfg_valid``
top, 3.0       30 of 30     19 of 20     ``u_stream_in.u_lane_config.cfg_valid``
top, 4.0       30 of 30     19 of 20     ``u_stream_in.u_lane_config.cfg_valid``
top, seed 2    28 of 30     18 of 20     four, argued below
top, 5.0       30 of 30     19 of 20     ``u_stream_in.u_lane_config.cfg_valid``
lane           30 of 30     20 of 20     none
lane, 3.0      30 of 30     20 of 20     none
lane, 5.0      30 of 30     20 of 20     none
=============  ===========  ===========  ======================================

In release 3.0 (run 78) the lane's coverage stayed at 100% of lines and
branches and the top's at 99.86% and 99.07%. The mutant check draws its
mutants anew for each RTL, so the lane's set differs from release 2.0's; 22
mutants of the lane and 25 of the top were set aside by sign-off's rule and
redrawn. A lane that clocks every register in every cycle gives the same
pixels, so no mutant of the gating can be caught by the testbench; the lane's
own bench covers it (section Lane bench).

In release 4.0 (run 93) the top's coverage with the memory test's runs
reached 99.87% of lines and 99.61% of branches, and 99.6% and 98.8% by the
design's twelve runs alone, which is what binds at a release; the one line
left is the default arm of the parser's beat classification. The mutant check caught 30 of 30 over
all modules and 19 of 20 in control logic, by the twelve runs alone, with the
survivor of the earlier releases. The lane's figures are release 3.0's, its
RTL being unchanged.

Release 5.0 (run 116) keeps release 4.0's RTL and testbench but for the lane
bench's load check, and sign-off's figures are release 4.0's: the top's
coverage 99.87% of lines and 99.61% of branches (99.6% and 98.8% by the
twelve runs alone), mutants 30 of 30 and 19 of 20 with ``cfg_valid`` the
survivor, and the lane's 30 of 30 and 20 of 20. The spare cells are not in
the RTL, so neither check sees them.

Release 6.0 (run 131) keeps release 5.0's RTL and testbench, so the top's
coverage, mutant and bench figures are release 5.0's, and the lane's stay at
100% of lines and branches and 30 of 30 and 20 of 20 mutants. Its change is
in the constraints and the layout, which the benches do not see; the scan
shift, capture and four-state benches pass on the new netlists.

Sign-off's second draw (``--seed 2``) on release 4.0's RTL caught 28 of 30
mutants over all modules and 18 of 20 in control logic, the same by the
design's twelve runs alone. None of its four survivors changes a port in a
specified mode, so no run was added for them:

* ``!lookup_inside`` stuck at 0 in ``u_frame_store.read_hit``. A pixel
  outside the sector then reads every bank whose tag names another word, as a
  pixel inside does. Its taps are not specified, its read sets the tag to the
  word that G2 then holds, and every later pixel inside the sector sees the
  same taps (specification, section Reads). Only the SRAM accesses change. The
  frame store bench fails on this very change (its broken copy with outside
  pixels reading on any miss).
* ``u_frame_store.access_valid`` never reset, and
  ``u_cordic.gen_step[2].u_stage.out_valid`` never reset. Each loads the
  cleared valid bit of the stage before it at the first edge inside the reset,
  while the reset still holds the stage after it clear. ``access_valid`` is on
  the free clock, and the CORDIC stage's gate is open during the reset as for
  ``u_cordic.sum_valid``, since the reset also ends a memory test's halt. Every
  specified reset spans edges, because ``rst_n`` is low for at least 3 rising
  edges of a running clock (specification, section Reset; interface
  description, section Reset at the ports) and capture keeps it high.
* ``u_stream_in.discard`` never reset. The register stays low through the
  reset, but the reset clears the parser's header flag and sets its packet
  kind to none with a word limit of 0, so the parser drops every beat up to
  and including the first ``tlast`` and then takes a header, as in the discard
  state (specification, section Reset). No input tells the two apart.

This was seen in a trace of all sixteen runs on a copy of the RTL with the
four mutants applied together, through a probe of the four registers outside
the testbench. Every run passed. Over 188 resets, the CORDIC stage's valid bit
was high at the assertion of 86 and ``access_valid`` at 68 (32 of each in the
``r6`` run, and the CORDIC stage at 16 in ``memory_resets``, with the front
pipeline halted), and both were low at every release. No internal reset
spanned fewer than three edges, the release edge included. ``discard`` was low
at every release, and in ``r6`` the rest of each of the 33 cut packets was
dropped. Pixels outside the sector read 4,788 banks more in the ``workload``
run. Run again with the testbench unchanged, sign-off's mutant check gave the
same verdict for every mutant of the second draw (827 s), and 30 of 30 and 19
of 20 for its own draw (607 s), with ``u_stream_in.u_lane_config.cfg_valid``
the survivor as before. The outside term of ``read_hit`` is still covered only
by the frame store bench, which sign-off's mutant check does not run, and a
reset that spans no clock edge, which the documents do not allow, would let
the two lost resets show.

Frame store bench
-----------------

From release 2.0 the frame store reads a bank only on a tag miss, and the
locked testbench takes no new runs, so the frame store has a self-checking
bench of its own with the kit's SRAM model (``make frame-store-checks``, in CI
and in ``make signoff``). It was written from the specification by an author
who did not write the RTL. A tag model of the specification's rule gives the
expected pins of every macro at every edge (``A_MEN``, ``A_WEN``, ``A_REN``,
``A_ADDR``, ``A_DIN``), and a memory model the taps of every pixel inside the
sector, three cycles after G1. After every edge that is not a read the bench
writes random data into the SRAM model's output register, since the
specification leaves ``A_DOUT`` open there. Directed sequences cover a bank
written between two reads of one address, a buffer rewritten and shown again,
resets in mid-stream, between a read and its G2 load and during a write,
outside pixels among inside ones at repeated addresses, stalls, and
``scan_en`` high followed by a reset; a random phase of 150,000 pixels
follows, with resets and scan phases. Each run takes about 2 s, on two seeds.

It fails, each with its own message, on six broken copies of the frame store:
no tag clear on a write, no tag clear on reset, every pixel reading every bank
(release 1.1's reads), outside pixels reading on any miss, outside pixels
never reading (the rule before design review E6), and G2 loading at every
edge. Its weaknesses: the random data is written into the kit model's
internal register, so the bench depends on that model's names; a read that a
reset cuts at G1 is accepted whether or not it happens; nothing is checked
while ``scan_en`` is high, since the RTL has no scan data; the random writes
ignore the collision interlock, so expected data is the memory as it stood
when the pixel entered G1; outside pixels' taps are only checked for unknown
values.

Lane bench
----------

From release 3.0 each lane register takes a clock edge only in the cycles in
which it loads (specification, section Lane registers). A lane that clocked
every register in every cycle would give the same pixels, so neither the
locked testbench nor sign-off's mutant check can see the gating. The lane
therefore has a self-checking bench of its own (``make lane-checks``, in CI and
in ``make signoff``), written from the specification and the interface
description by an author who did not write the RTL. Its model of the lane's
arithmetic gives every pixel's value, and it checks the latency, the flags of
every pixel, outputs of 0 while ``out_valid`` is low and no unknown output
after the first reset. Through the RTL names that the specification lists, it
also checks the register rule: each of 30 register groups, and the table's
write register, entries and gain, may change only after the cycles in which
the specification loads it.

The bench also checks that every group loads in its cycles. At each edge that
ends a cycle in which the specification loads a group, the clock at the
group's registers must rise, in every tap slice. The clock is checked rather
than the value, because the documents do not give every group's value bit for
bit (the divide stages, the boost and the partial sums), and because a load
may leave a value as it was, as the divide and boost stages do for most
outside pixels (design review L1). The clocks are taken by their RTL names,
which the specification does not list. The table's write register must hold
the port's address and data after every cycle with ``cfg_valid`` high, and
the entry or gain that it names must hold the written data one edge later,
values that the interface description states exactly. Over both seeds
9,159,759 group loads and 75,201 table loads are checked.

Pixels come at random spacing of four cycles or more, with rows outside the
sector, frame-start and row-end flags on inside and outside pixels, a reset in
each of a pixel's 20 cycles, the first pixel after a reset inside and outside,
table and gain writes, and one scan episode followed by a reset and a new
table. A seed takes about 2 s for 118,000 pixels (75,000 inside); two seeds
run.

It fails, each with its own message, on eight broken copies: the input flags
loaded only for inside pixels (an outside pixel's flags lost), every gate
enabled in every cycle (the gating removed), the row stages loading for
outside pixels (release 2.0's rule), ``inside_stage`` without reset, the sum
restarting a cycle late, the zero-sum fallback removed, the table's write
register on the free clock, and the weight sums' gate one cycle short, so that
the last row of taps is never added. On the last copy the load check fails at
inside pixel 18 of seed 1 (cycle 127), while the pixel checks first fail at
pixel 22 (cycle 202). A pixel whose last row has no weight comes
out right on this copy. Its weaknesses: the load check sees that a group's
clock rose, not the value that it loaded, and depends on the RTL's clock
names; a register is sampled once a cycle; the rule and the load check are off
at edges with ``rst_n`` low and from a scan shift to the reset after it, and
the lane's RTL holds no scan chain; a pixel whose lookup overlaps a table
write may see any table state of its flight; no table write is made right
before a reset; ``pixel_stage`` and ``inside_stage`` are not compared
directly; the model is a second reading of the specification, which agrees
with the RTL on every inside pixel of both seeds.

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
The count moves from run to run, because a proof that runs out of time is left
to the random runs: the lane's was 192 in run 53 and 252 in a later clean run
of the same commit, which the run table does not list. A count in these
documents is that of the run it names.
The lanes' ``scan_in`` pins stay on the top's ``scan_in`` ports as the RTL
connects them, so the macro inputs of all four lanes are proved as well.
