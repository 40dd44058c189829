Kamchatka-SC design review
==========================

The plan was reviewed against the requirements before design work began, by
readers who had no part in it. Each finding below gives the failing case that
was shown, its severity, the fix that the specification now carries, and the
test or run that covers it. A second reading of the plan added the cases S1 to
S3, which were found by reasoning and not by a run.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Lines paced at 120 frames/s with output frames back to back. A new
       acoustic frame overwrote the complete but unshown buffer, so buffers were
       complete only in the short gap before the next frame's line 0, and
       almost no frame was shown.
     - high
     - One output frame for each complete acoustic frame. A complete unshown
       buffer is never overwritten, and a frame-start line that would do so is
       held with ``s_axis_tready`` low until the swap.
     - bench runs ``test=workload`` (frame number in the samples) and
       ``test=swap`` (frame-start line held while the other buffer is
       complete)
   * - R2
     - A swap, then ``m_axis_tready`` low for a long spell. Credits froze the
       last pixels of row 767 in the front pipeline, tagged with the old
       buffer, while a five-entry tag pipe showed that buffer free and a new
       frame was written into it.
     - high
     - A count for each buffer of pixels issued and not yet in a lane, rising
       at issue and falling at G5. The writer writes a buffer only while its
       count is zero.
     - bench run ``test=swap`` (credit freezes at the swap) and the top's
       assertion that no write reaches a buffer with a non-zero count
   * - R3
     - A row rotation cannot clamp windows. At line 0 the window needs lines
       0, 0, 1, 2, and at line 126 of 128 the last row read line 124.
     - medium
     - Each tap row has its own 2-bit line-bank select at G4.
     - bench run ``test=r3`` (windows at lines 0 and 126 of a 128-line frame,
       so rows reach line 127, and at the last lines of a 96-line frame)
   * - R4
     - An intensity table that is zero from index 22 up, and a window of
       columns 0, 0, 255, 255 at sample fraction 16, give a zero weight sum,
       and a restoring divider returned 255.75.
     - medium
     - A zero weight sum selects ``f = b``.
     - bench run ``test=r4``
   * - R5
     - A scan pattern loads 0 into the reset synchronizer's output flop, and
       ``test_mode`` falling for capture reset every flop before the capture
       edge.
     - medium
     - ``test_mode`` stays at 1 through shift and capture, and capture is
       timed by the ``func`` mode.
     - scan capture bench with 0 in the synchronizer flops, on the routed
       netlists (``make scan-checks``)
   * - R6
     - Reset during beat 10 of line 50 of the first frame. The next beat was
       parsed as a header, and the buffer became complete at line 127 with
       lines 0 to 50 never written.
     - medium
     - After reset the parser discards beats up to the first ``tlast``, the
       writer ignores lines until a frame-start line, and a buffer is complete
       only if its frame began with one.
     - bench run ``test=r6`` (reset at each beat of a line packet)
   * - R7
     - Hold into the SRAM fails by 0.73 ns at the slow corner and 0.28 ns at
       the fast corner on 616 pins with equal clock arrival, and the read path
       leaves only 1.65 ns.
     - medium
     - The SRAM clock pins sit on an early branch of the tree, advanced by at
       least 0.8 ns (slow) and 0.3 ns (fast).
     - the top's clock reports on every SRAM pin at both corners (run 35 in
       the run table) and sign-off's slack check (run 38)
   * - R8
     - Metal1 and Metal5 both run horizontally, so Metal5 straps alone reach
       about 10 of 137 rails of the lane.
     - high
     - Vertical Metal4 strap pairs about every 50 um join the rails to the
       Metal5 straps. Supply pins stay on Metal5.
     - check_power_grid on both nets at the lane's floorplan stage, and
       sign-off's grid and ir checks (run 37): 0.062% of drop against the
       lane's 1.0%
   * - R9
     - At 3 taps a cycle a lane takes 6 cycles per pixel (at most 667 pixels
       per kcycle), at 2 taps 8 (500), against the goal of 944.
     - medium
     - No fix. The goal stands, four taps are planned, and a smaller setting
       is a listed miss.
     - bench run ``test=workload`` at the chosen setting

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Buffer A renders frame k and B holds complete frame k+1. New geometry
       arrives, then the frame-start line of k+2. With one geometry copy per
       buffer the packet changes either the frame on screen or the next one.
       After the swap, credits can hold the last pixels of k in the front
       pipeline while the k+2 header is accepted for A.
     - high
     - Configuration writes a pending geometry copy. A frame-start line loads
       it into its buffer's copy when the line is accepted, which the
       interlock allows only at a count of zero, and each pixel selects the
       copy of its own buffer.
     - bench run ``test=swap`` with a different geometry for each frame and a
       pending write during a credit freeze
   * - S2
     - ``rst_n`` falls 9.8 ns into a cycle with ``s_axis_tready`` and
       ``m_axis_tvalid`` high. An asynchronous clear drops both just before
       the neighbors sample them, which no timing check covers.
     - medium
     - The reset synchronizer samples assertion as well as release, so port
       outputs change only from ``clk`` edges. The minimum reset counts the
       two synchronizer stages.
     - bench run ``test=resets`` (handshakes low exactly from the second edge
       after ``rst_n`` falls), and the reset's recovery and removal timing
   * - S3
     - After power-up the first packet is a geometry packet with no packet in
       progress, and the parser's discard to the first ``tlast`` drops it.
     - medium
     - The detection block sends a one-beat synchronization packet (type
       ``0x00``) after every reset of this block, before any configuration or
       line.
     - bench run ``test=resets`` (the first packet is lost without the
       synchronization packet and kept with it)

ECO 1, the frame-end flag
-------------------------

The change of the completion rule for release 1.1 was reviewed before its
patch by a reader who had no part in it and got only the change request, the
specification and the interface description. The findings below were worked
through the documents' rules; none was a fault of the new rule itself, and
the RTL patch needed no change for them. Each bench run named below is one of
the testbench's runs and passes on the RTL from release 1.1 on.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A geometry packet whose word 1 sets ``end_on_flag`` is followed at
       once by a frame-start header. The interface description had the word
       reach the pending copy, and the header load it, at the same edge, so
       the frame could load the old ``end_on_flag`` and complete after its
       first line.
     - medium
     - The documents fix the edge: a frame starts, and loads the pending
       copy, one edge after its header is accepted, so a header accepted in
       the cycle after a geometry word loads that word. The RTL already did
       so.
     - bench run ``test=frame_end_rules`` (``end_on_flag`` set, and cleared,
       by the word just before a flagged frame-start header)
   * - E2
     - Buffer B holds a complete frame and new geometry with ``end_on_flag``
       set arrives, then a reversed frame's frame-start line. Read as loading
       "when the line is accepted", the held header would overwrite B's copy
       and leave A's stale copy for the new frame.
     - medium
     - The documents state that a held frame-start line loads the copy of
       the buffer in which its frame starts, at the end of the wait (after
       the swap, with that buffer's counter at zero). The RTL already did so.
     - bench run ``test=frame_end_alternate`` (frame 3 is taken after the
       swap with its own rule) and the release bench run ``test=swap``
       (a different geometry for each frame)
   * - E3
     - A one-beat frame-start line with the frame-end flag waits for the
       swap. Two rows of the new table gave different outcomes, and the
       documents promised ``s_axis_tready`` low only for data beats, so a
       geometry packet could seem to pass the waiting header.
     - low
     - The frame is complete at the later of its start and the packet's
       ``tlast``, so a one-beat packet completes it as it starts, and
       ``s_axis_tready`` stays low from a held header until its frame
       starts, whatever the packet's length.
     - bench run ``test=frame_end_alternate`` (a flagged one-beat frame-start
       line held until the swap, complete because the next frame-start line
       is then held)
   * - E4
     - Release 1.0 ignored geometry word 1 bit 62. A detection block that
       writes that bit as 1 with release 1.0's line headers gets
       ``end_on_flag`` set in release 1.1, and no frame ever completes. The
       release testbench's ``basic`` run set the bit as an ignored bit and
       stopped at its watchdog on the patched RTL.
     - low
     - No design change, since the change request gives release 1.0's
       behaviour only with ``end_on_flag`` clear. The interface description
       says that a detection block that keeps release 1.0's rule must write
       bit 62 as 0, and ``basic`` now writes it as 0.
     - bench run ``test=frame_end`` (flags ignored with ``end_on_flag``
       clear) and ``test=basic``

Release 2.0, frame-store reads on a tag miss
--------------------------------------------

The read rule of release 2.0 was reviewed before its RTL by a reader who had
no part in it and got only the change request, the specification and the
interface description. The reader worked a bank written between two reads of
one address, a buffer rewritten while the other is shown and then shown
again, the first read after each reset and after resets in mid-frame,
between a read and its G2 load and during a write, a swap, scan shift and
capture followed by operation, and a four-state start through reset, and
found no fault in the tag rule for those cases. The findings below were fixed
in the documents and, for E6, in the rule itself, before the RTL's first run.
The locked testbench takes no new runs, so each is covered by the frame
store's own bench (``make frame-store-checks``), which fails on each broken
copy named below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - E5
     - A pixel reads bank ``b`` at G1, the SRAM reads at the next edge, and
       at the edge after that the SRAM, clocked 0.3 to 0.8 ns ahead of G2,
       is idle or writes while G2 captures the read word. The documents
       said that the design does not depend on ``A_DOUT`` after such edges,
       which after most reads it now does for the advance and the G2 hold
       time, and they gave no pin values for idle cycles.
     - medium
     - The specification gives ``A_MEN``, ``A_WEN`` and ``A_REN`` for read,
       write and idle cycles, and states the assumption: ``A_DOUT`` does not
       change sooner after an idle or write edge than the Liberty arc from
       ``A_CLK`` (at least 2.64 ns at the fast corner), which the G2 hold
       check applies to every edge. The README lists the assumption as open.
     - sign-off's hold check at the G2 registers, with that arc at every
       edge; the assumption itself is not testable in a simulation with the
       kit's model
   * - E6
     - After power-up the G2 registers are unknown until a read loads them.
       With outside pixels reading nothing, the first row's pixels, outside
       the sector, would take unknown taps into the lanes in a four-state
       simulation, where release 1.1's reads gave stored words.
     - medium
     - A pixel outside the sector reads a bank whose tag is clear, so every
       G2 register is loaded by the first pixel after a reset and after a
       write to its bank, whatever the pixel's place.
     - frame store bench: outside pixels after resets in its random phase,
       and no valid pixel's taps may be unknown; broken copies
       ``outside_none`` (outside pixels never read, the rule before the fix)
       and ``outside_read`` fail
   * - E7
     - A pixel with ``s = 35`` uses no odd-parity word, and one in line 0
       uses no line bank 3, yet the rule compared "the pixel's address" for
       every bank without defining it, so read counts and a bench written
       from the documents could differ from the RTL.
     - low
     - The specification defines the address of every bank for every pixel
       (the words ``W0`` and ``W0 + 1`` of the line that the bank holds in
       the window), and the rule applies to all eight.
     - frame store bench: the tag model reads all eight addresses and every
       macro pin is checked at every edge; broken copy ``always_read`` fails

The reader also noted that removing the clear on a write changes a pixel only
when the first access to a bank after a swap hits that bank's last written
address, and removing the clear on reset only when a reset falls between a
read's G1 and G2 loads, so the locked testbench probably reaches neither.
The frame store bench builds both cases, and its broken copies
``no_invalidate`` and ``no_reset_clear`` fail on them.

Release 3.0, lane registers clocked by pixel
--------------------------------------------

The lane's register rule of release 3.0 (specification, section Lane
registers) was reviewed before its RTL by a reader who had no part in it and
was given only the change request, the specification and the interface
description. The reader worked the request's cases cycle by cycle: an outside
pixel with the row-end or frame-start flag, an inside pixel after outside
pixels and after gaps of 1, 3, 4 and many cycles, a row wholly outside, the
first pixel after a reset, a reset in each of a pixel's 20 cycles, table and
gain writes while outside and inside pixels pass, scan shift and capture
followed by operation, and the four-state reset bench. No case changed the
value of an inside pixel or the flags of any pixel. The findings below are in
the documents, and each is fixed there. The locked testbench takes no new
runs, so the lane's own bench covers them, with seven broken copies.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The claim that the divide and boost reload unchanged values for an
       outside pixel fails after a gain write (the boost product reloads
       with the new gain), after a reset that cut a pixel in its weight sums,
       and after power-up or a scan session. A check written from the claim
       would fail a correct lane.
     - low
     - The specification states the exceptions. The divide and boost keep
       loading for every pixel, since the outside pixel's value is 0 in any
       case and the extra edges are rare (the lane's power is measured with
       them).
     - lane bench: the register rule lets the divide and boost load for every
       pixel and checks the rows that hold; ``outside_loads`` fails
   * - L2
     - The output register's value in a cycle without a pixel was not given.
       With the carried flags gated and without reset, an output register
       that copied them would give unknown flags after reset and a row end
       held for several cycles after an outside row-end pixel.
     - medium
     - The output register loads 0 into all three outputs in a cycle whose
       last ``pixel_stage`` bit is low, and ``out_valid`` is that bit; the
       interface says that the outputs are 0 while ``out_valid`` is low.
     - lane bench: outputs 0 while ``out_valid`` is low and never unknown
       after the first reset
   * - L3
     - The output register's row gave 0 for an outside pixel, which read
       together with its RTL names would drop the flags of outside pixels
       (``m_axis_tlast`` lost on rows whose last pixel is outside).
     - low
     - The row is split into the output pixel (0 for an outside pixel) and
       the output flags (loaded for every pixel).
     - lane bench: flags of every pixel; ``flags_lost`` fails
   * - L4
     - ``LANE_LATENCY``'s value and the output register's edge were not
       written down, and the stage list in section Lanes had another order
       than the table.
     - low
     - Both documents give ``out_valid`` in cycle 19 (``LANE_LATENCY``) and
       the output register's edge, and the stage list follows the table.
     - lane bench: every output exactly ``LANE_LATENCY`` cycles after its
       ``in_valid``
   * - L5
     - The table was given for four taps a cycle only, and ``16 /
       TAPS_PER_CYCLE`` is no whole number at three taps.
     - low
     - ``ceil(16 / TAPS_PER_CYCLE)`` in both documents, and the rule for the
       windows and later cycles at other settings.
     - lane bench at the built setting of four taps
   * - L6
     - After a scan session the tables and gain hold scan data through the
       reset that follows it, and the interface asked for configuration only
       after power-up.
     - low
     - The interface asks the detection block to configure the tables, gain
       and geometry again after a scan session.
     - lane bench: the scan episode rewrites the table before operation
   * - L7
     - The gate enables and the cycle of each ``pixel_stage`` and
       ``inside_stage`` bit were not named, so a copy with the gating removed
       could not be told apart from the documents.
     - low
     - The specification gives each bit's cycle and each register's enable.
     - lane bench: a register that changes outside its load cycles fails;
       ``every_cycle`` and ``table_every_cycle`` fail
   * - L8
     - The lane's ``cfg`` timing against the top's configuration edges was
       not stated, so the reset cut rule could not be checked at the lane.
     - low
     - The interface gives the edge at which a write on the ``cfg_`` pins
       changes its entry or the gain.
     - lane bench: exact table contents after writes with no inside pixel in
       flight; ``table_every_cycle`` fails

Release 4.0, the memory test
----------------------------

The memory test (specification, section Memory test) was reviewed before its
testbench by a reader who had no part in it and was given only the change
request, the specification and the interface description. The reader worked
these cases edge by edge: a start in mid-traffic with input and output beats
pending, a held frame-start header, a configuration packet in progress and
the output FIFO full; a start while a test runs; a reset in each element of
both backgrounds, in the drain and in the last edges; a start at the first
edge after a reset; an input beat in the first cycle after a test; scan shift
and capture, then a test; a fault in each SRAM; and the collision interlock and
read tags after a test and after the reset that follows. The reader found the
test's length (20,490 cycles) and the output stream's rule right in every
case. The findings below are fixed in the documents, except M5, which the
request's placement of the multiplexer rules out.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - ``bist_start`` held high through a reset, with the reset counting as
       ``bist_start`` low, started a new test at the first edge after the
       release, so a chip that reset the block to resume operation found it
       halted again.
     - medium
     - The reset counts as ``bist_start`` high. A start needs a low sampled
       after the release, so the earliest start is at the second edge after
       it.
     - run ``memory_resets``: ``bist_start`` high through a reset starts
       nothing, a start at the earliest edge does
   * - M2
     - A start in the middle of a table packet left the table partly new,
       while the specification called the tables unchanged and the restart
       asked only for the geometry.
     - medium
     - A start cuts an input packet as a reset does. The words taken up to
       edge 0 are written, and the detection block sends a cut table or gain
       packet again after the reset.
     - run ``memory_traffic``: start within a table packet
   * - M3
     - A coupling fault between two cells of one word (bits 2 and 0 of an
       even address) is not found, because both backgrounds write those bits
       with equal values, while the specification claimed every pair of
       cells.
     - medium
     - The claim covers cells of different words, which the request asks
       for. Coupling within a word would take five more backgrounds and
       71,680 operations.
     - run ``memory_faults``: coupling faults between words, aggressor above
       and below
   * - M4
     - The controller's place at the crossing of the column gap and the back
       channel lay under the soft blockages that keep logic out of both.
     - medium
     - The floorplan script leaves the controller's box out of those
       blockages. The box spans the gap and is as tall as the registers need
       at half density.
     - release 4.0's floorplan log and the detail picture of the layout
   * - M5
     - The frame store's inputs of the multiplexer are tested by neither the
       memory test, which drives the macros through the other inputs, nor
       scan, since their only load is the macro. A stuck G1-side input passes
       production test.
     - medium
     - None in this release: the request places the multiplexer in the SRAM
       wrapper, in front of the macro. The integration notes state the gap.
       Release 3.0 had the same gap between G1 and the macros.
     - none
   * - M6
     - With a start at the first edge after a reset, the reset rules raised
       ``s_axis_tready`` while the start lowered it.
     - low
     - Removed by M1: no start is accepted at the first edge after a
       release.
     - run ``memory_resets``
   * - M7
     - "Every read is compared" could be read to include the frame store's
       own read in the drain, which would fail a good SRAM.
     - low
     - Only the reads of the test (M1 to M5) are compared.
     - run ``memory_traffic``: a start in traffic ends with every fail bit
       low
   * - M8
     - Whether a test still runs at edge 20,490, and so whether a start there
       is taken, was not given.
     - low
     - A test runs from edge 0 through edge 20,490; the earliest new start is
       at edge 20,491.
     - run ``memory_faults``: a rise at edge 20,490 is ignored, and a new
       rise after the end runs the test again
   * - M9
     - The state after a test ignored what the beats and pixels taken up to
       edge 0 still change in the drain (a frame start, table entries, the
       interlock counters), and gave no buffer states.
     - low
     - The state table is final from edge 10 and gives the buffers and
       counters; the sequencer swaps no buffer after edge 0.
     - run ``memory_traffic``, then a frame after the reset
   * - M10
     - The reset tree's load count and the release table predated the memory
       test.
     - low
     - The specification gives release 4.0's figures and rows.
     - documents

Release 6.0, the scan enable's timing
-------------------------------------

Release 5.0 held ``scan_en`` by case analysis in both modes, so no mode timed
its tree (T1). The change that times it in the ``shift`` mode was reviewed
before the layout by a reader who had no part in it and was given the
requirements, the specification's sections Modes, Clock gates, Lane budget,
Top ports and Clock insertion, the integration notes' section Test, the
constraints and the limits, and the tree's delays on release 5.0's layout
(run 121). The reader worked each change of ``scan_en`` through both corners,
for setup and hold, and found the setup of both edges and the clock gates'
test enables right in every case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A tester drives ``scan_en`` low after the last shift edge and captures
       10 ns later. No mode timed the enable's tree (up to 11.04 ns at the
       top at the slow corner on release 5.0's layout), and its hold at the
       fast corner was 0.047 ns short in the top's own timing and 0.050 ns
       flat (run 121).
     - high
     - ``scan_en`` is free in ``shift`` at both levels, the capture runs at
       the shift period, and the integration notes give the window in which
       ``scan_en`` may change.
     - ``make scan-enable-final`` and flat timing, which fail on any scan
       enable pin without a timed path, and the case
       ``scan_enable_held``, on which the check fails
   * - T2
     - The lane budget's first ``scan_en`` minimum in ``shift`` (-0.1 ns)
       left out the driving cell's 0.242 ns at the fast corner, so the first
       loads came 0.39 ns ahead of the earliest context, not the 0.55 ns that
       the budget's rule asks for.
     - medium
     - -0.3 ns, from the rule with the driver's delay.
     - ``make lane-budget`` in all four contexts
   * - T3
     - The ECO kept 0.04 ns more hold at the input ports in ``func`` alone,
       where ``scan_en`` is held, so the enable's pins, the scan inputs and
       the reset bypass of ``shift`` had only the ECO's margin against the
       flow's gap to flat timing.
     - low
     - The ECO holds each port group to its margin in the mode that times
       it.
     - the ECO's report and flat timing's port table
   * - T4
     - The window for ``scan_en`` was given from the mean clock arrival,
       which the notes did not state, so a tester that changed it 1 ns after
       the ``clk`` pin's edge would break hold at the fast corner.
     - low
     - The integration notes give the window at the ``clk`` pin, from the
       mean arrival at each corner.
     - documents
   * - T5
     - The hand-off timing models are written in ``func``, where ``scan_en``
       is held, so a chip that times ``shift`` with them sees no check at
       ``scan_en``.
     - low
     - None in this release: the integration notes say that ``shift`` is
       timed with the delivered netlist, parasitics and ``shift`` SDC.
     - documents
