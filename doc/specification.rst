Kamchatka-SC specification
==========================

Kamchatka-SC is the scan converter of a handheld ultrasound SoC. It receives
detected, log-compressed acoustic lines on a 64-bit AXI4-Stream, stores them in a
two-frame store, and renders a 1024x768 raster image in which every pixel is
interpolated from a 4x4 neighborhood of samples by a bilateral filter with an
unsharp boost. Pixels leave four at a time on a 32-bit AXI4-Stream towards the
display compositor. The block runs on one clock, ``clk``, at 100 MHz in IHP
SG13G2, and renders one pixel per cycle less the cycles taken by frame-store
writes.

The design has two levels. The top level ``kamchatka`` holds the stream input,
the frame store with its eight 1024x64 SRAMs, the pixel sequencer, the CORDIC
address pipeline, the weight tables and the output merge. The hardened partition
``kamchatka_lane`` holds one filter lane and is placed four times, as
``u_lane_0`` to ``u_lane_3``. Ports, registers, packet formats and the outcome of
every conflict are given in the Kamchatka-SC interface description. This
document gives the function, the arithmetic, the pipeline, the floorplan and the
clocking, with the derivation of the main sizes and margins.

Function
--------

Acoustic frames
~~~~~~~~~~~~~~~

An acoustic frame holds up to 128 lines of up to 256 samples. A line is the echo
along one beam direction of a sector probe, and a sample is one depth step along
that line. The geometry of the sector (apex position, first line angle, line
pitch, first sample radius and sample pitch) is written by a configuration
packet and applies to the frames that start after it.

The raster
~~~~~~~~~~

The sequencer walks the image row by row, from pixel (0, 0) at the top left to
(1023, 767), one pixel per issue. For each pixel the CORDIC finds the angle and
radius seen from the apex, and scaling turns them into a line position and a
sample position with 5 fraction bits. A pixel is inside the sector when both
positions lie within the stored frame. Its 4x4 window covers lines ``l-1`` to
``l+2`` and samples ``s-1`` to ``s+2`` around the integer parts ``l`` and ``s``,
clamped to the frame's edges. Pixels outside the sector are rendered as 0.

The filter
~~~~~~~~~~

The lane computes the bilinear estimate ``b`` from the four central taps. Each of
the 16 taps gets a weight, the product of a lateral weight (by the tap's row and
the line fraction), a range weight (by the tap's column and the sample fraction)
and an intensity weight looked up from the tap's absolute difference from ``b``.
The normalized weighted sum gives the filtered value ``f``, and the output is
``y = f + gain * (b - f)``, clamped to 0 to 255. A gain above 1 restores and
strengthens the detail that the bilateral filter removed.

Frames on the output
~~~~~~~~~~~~~~~~~~~~

An output frame is rendered once for each complete acoustic frame, as soon as the
previous output frame has been issued. The compositor keeps the last frame, so
nothing is rendered twice and the sequencer idles while no newer complete frame
exists.

Arithmetic
----------

Every operation below is exact in the stated widths. ``>>>`` is an arithmetic
shift right (rounding towards minus infinity), ``>>`` a logical one, and all
products are full width. The reference model follows these definitions bit for
bit, and the testbench compares every output pixel with it.

Geometry
~~~~~~~~

The geometry registers are given in the interface description. Their meaning:

======================  ========  ===============================================
field                   width     meaning
======================  ========  ===============================================
``apex_x``, ``apex_y``  16 s      apex position in pixels
``angle_start``         16 s      angle of line 0, in units of 2 pi / 65536
``line_scale``          16        lines per angle unit, times 2^21
``radius_start``        24        CORDIC radius of sample 0
``radius_scale``        16        samples per CORDIC radius unit, times 2^21
``line_count``          8         lines in the frame, 1 to 128
``sample_words``        6         words of 8 samples in each line, 1 to 32
``end_on_flag``         1         release 1.1: the frame ends at the line that
                                  carries the frame-end flag
======================  ========  ===============================================

A width marked ``s`` is a two's complement field.

CORDIC
~~~~~~

For pixel (x, y)::

    dx = x - apex_x                    18 bits signed
    dy = y - apex_y                    18 bits signed
    X0 = dy * 16,  Y0 = dx * 16,  Z0 = 0

Fifteen vectoring iterations follow, ``i`` from 0 to 14, in 24-bit two's
complement (results wrap modulo 2^24)::

    if Y >= 0:  X' = X + (Y >>> i);  Y' = Y - (X >>> i);  Z' = Z + A[i]
    else:       X' = X - (Y >>> i);  Y' = Y + (X >>> i);  Z' = Z - A[i]

with ``A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1``,
the rounded values of atan(2^-i) in units of 2 pi / 65536. ``Z`` is 18 bits signed.
After the last iteration ``R = X`` is the radius in 1/16 pixel times the CORDIC
gain of 1.64676, and ``Z`` is atan2(dx, dy), zero along the image's vertical
axis and positive towards larger x.

Scaling and sector test
~~~~~~~~~~~~~~~~~~~~~~~

::

    line_pos   = ((Z - angle_start) * line_scale) >>> 16      in 1/32 line
    sample_pos = ((R - radius_start) * radius_scale) >>> 16   in 1/32 sample

``Z - angle_start`` is 19 bits signed and ``R - radius_start`` 25 bits signed;
``line_scale`` and ``radius_scale`` are unsigned. The pixel is inside when

* ``dy > 0``,
* ``0 <= line_pos <= (line_count - 1) * 32``, and
* ``0 <= sample_pos <= (sample_words * 8 - 1) * 32``.

An inside pixel has ``l = line_pos >> 5``, ``frac_line = line_pos[4:0]``,
``s = sample_pos >> 5`` and ``frac_sample = sample_pos[4:0]``. An outside pixel
has all four set to 0. Note that the scale factors are the lines or samples per
unit times 2^16 in 1/32 units, which is the same as times 2^21 in whole lines.

Example geometry, used by the testbench: apex (512, -100), ``angle_start`` -8192
(-45 degrees), ``line_scale`` 16384 (128 lines over 90 degrees),
``radius_start`` 2635 (100 pixels), ``radius_scale`` 26531 (3 pixels a sample),
128 lines of 256 samples. Pixel (512, 700) then maps to line 64.0 and sample
233.34, and pixel (512, 767) to sample 255.69, just outside the sector.

Window and weights
~~~~~~~~~~~~~~~~~~

Tap row ``r`` and column ``c`` (each 0 to 3) come from::

    line   L[r] = clamp(l - 1 + r, 0, line_count - 1)
    sample S[c] = clamp(s - 1 + c, 0, sample_words * 8 - 1)
    tap[r][c]   = frame[L[r]][S[c]]

The lateral weight of row ``r`` is ``lateral_table[frac_line * 4 + r]`` and the
range weight of column ``c`` is ``range_table[frac_sample * 4 + c]``, both
8-bit. Both tables have 128 entries.

Lane
~~~~

Bilinear estimate, with ``fs = frac_sample`` and ``fl = frac_line``::

    upper = tap[1][1] * (32 - fs) + tap[1][2] * fs             13 bits
    lower = tap[2][1] * (32 - fs) + tap[2][2] * fs             13 bits
    b     = (upper * (32 - fl) + lower * fl) >> 8              10 bits, 2 fraction bits

Weights, for each of the 16 taps::

    d       = |tap * 4 - b|                                    10 bits, 2 fraction bits
    wi      = intensity_table[d >> 4]                          8 bits, 64 entries
    spatial = (lateral[r] * range[c]) >> 8                     8 bits
    w       = spatial * wi                                     16 bits
    wt      = w * tap                                          24 bits

The index ``d >> 4`` is the absolute difference in whole levels shifted right by
2. Sums over the 16 taps::

    W = sum of w                                               20 bits
    T = sum of wt                                              28 bits

Normalizing divide, with 2 fraction bits::

    f = (T * 4) / W, rounded down,   if W > 0                  10 bits
    f = b,                           if W = 0

``f`` lies in 0 to 1020, because ``T <= 255 * W``. The zero case occurs with a
steep intensity table, for example one that is zero from index 22 upward, and a
window of columns 0, 0, 255, 255 at a sample fraction of 16 (design review R4).

Boost, with ``gain`` an unsigned Q4.4 value::

    p = gain * (b - f)                                         19 bits signed, 6 fraction bits
    q = f * 16 + p                                             20 bits signed
    y = clamp((q + 32) >>> 6, 0, 255)

An outside pixel gives ``y = 0``.

Output packing
~~~~~~~~~~~~~~

Four consecutive pixels of a row form one output beat, leftmost in bits 7:0.
``m_axis_tlast`` marks the last beat of each row (pixels 1020 to 1023) and
``m_axis_tuser`` the first beat of a frame.

Pipeline
--------

==================================  ===============================  =======
stage                               unit                             cycles
==================================  ===============================  =======
skid register, parser, line writer  ``kamchatka_stream_in``          2
raster walk, frame swap, issue      ``kamchatka_sequencer``          1
CORDIC, scaling, sector test        ``kamchatka_cordic``             20
weight tables                       ``kamchatka_weight_lookup``      2
G1, G2, G3                          ``kamchatka_frame_store``        3
G4                                  ``kamchatka_lane_feed``          1
G5 and filter                       ``kamchatka_lane``               about 20
reorder, pack, FIFO                 ``kamchatka_output_merge``       3 or more
==================================  ===============================  =======

The front pipeline runs from the sequencer's issue register to the input of G1,
23 stages. It advances on one enable, which gates the clock of every stage, and
holds its contents while the enable is low. The enable is low in a cycle in which
the line writer writes the frame store, in which the credit count is zero, or
after a memory test has started (section Memory test).
From G1 onward the pipeline never stalls.

Gather
~~~~~~

The gather takes exactly five cycles from the G1 bank address register to the
G5 lane input register. G1 registers every SRAM input. The SRAM samples them at
the next edge, and its data output is captured by G2 at the edge after that,
because the read takes 7.34 ns at the slow corner. G3 selects four samples from
the one or two words of each line bank, G4 gives each tap row its own 2-bit
line-bank select and loads the launch register of the target lane, and G5 is the
lane's input register. No stage may be added to this path, because the collision
interlock counts on it.

Lanes
~~~~~

Pixel ``n`` of a frame, counted from 0 in raster order, goes to lane ``n mod
4``. With ``TAPS_PER_CYCLE`` taps a cycle, a lane takes ``ceil(16 / TAPS_PER_CYCLE)``
cycles per pixel (4 at the planned setting of 4), and the sequencer never gives a
lane two pixels within that interval, since four consecutive issues take at least
four cycles. The lanes have equal, fixed latency, so their outputs arrive in issue
order.

The lane pipeline registers every product from the start. At four taps a cycle
its stages are: input register, bilinear estimate in two stages, then for each
row of four taps the selection, the spatial product, the difference, the
intensity lookup, the tap weight and the weighted tap, the two accumulations,
the divide and the boost, and the output register.

Lane registers
~~~~~~~~~~~~~~

From release 3.0 a lane register takes a clock edge only in a cycle in which it
loads a pixel's value. The filter's registers up to the weight sums and the
estimates load only for a pixel inside the sector, and the flags, the divide and
the boost load for every pixel. Cycles are counted from the cycle in which the
pixel is presented (``in_valid`` high), cycle 0, so that the input register loads
at the end of cycle 0. Two pipelines of one bit a stage run on the free clock and
clear at reset: ``pixel_stage`` marks the stages that hold a pixel, and
``inside_stage`` (ten stages) those that hold a pixel inside the sector. Bit
``k`` of each is high in cycle ``k + 1`` of its pixel. Each register below loads
at the rising edge that ends the cycles given and holds its value at every other
edge. The cycles are those of four taps a cycle, the only setting built. With
``n = ceil(16 / TAPS_PER_CYCLE)`` cycles a pixel, each row stage's window is
``n`` cycles long, and every cycle from the weight sums on moves by ``n - 4``.

==============================  ============  ==============  ==============
registers                       loads after   inside pixel    outside pixel
                                cycles
==============================  ============  ==============  ==============
input taps, fractions, weights  0             load            hold
input flags                     0             load            load
bilinear rows                   1             load            hold
estimate                        2             load            hold
estimate flags                  2             load            load
selected taps and weights       1 to 4        load            hold
spatial weight                  2 to 5        load            hold
difference                      3 to 6        load            hold
intensity lookup                4 to 7        load            hold
tap weight                      5 to 8        load            hold
weighted tap                    6 to 9        load            hold
weight sums                     7 to 10       load            hold
held estimate                   6             load            hold
held flags                      6             load            load
sum estimate                    10            load            hold
sum flags                       10            load            load
divide stage ``i`` (0 to 4)     11 + ``i``    load            load
carried flags ``j`` (0 to 6)    11 + ``j``    load            load
boost detail, boost product     16, 17        load            load
output pixel                    18            pixel           0
output flags                    18            load            load
==============================  ============  ==============  ==============

Each register that loads after cycle ``c`` is clocked by a gate whose enable is
bit ``c - 1`` of ``inside_stage`` (rows that hold for an outside pixel) or of
``pixel_stage`` (rows that load for every pixel), and a row stage's gate takes
the OR of the bits of its window. The input register's gates take ``in_valid``
and ``in_valid`` with ``in_inside``. The output register loads in every cycle:
0 into all three outputs in a cycle whose last ``pixel_stage`` bit is low, so
``out_pixel``, ``out_frame_start`` and ``out_row_end`` are 0 while ``out_valid``
is low. ``out_valid`` is the last bit of ``pixel_stage``, high in cycle 19
(``LANE_LATENCY``).

The registers of each row are, in the RTL of ``kamchatka_lane``:

==============================  ===================================================
registers                       RTL names
==============================  ===================================================
input taps, fractions, weights  ``taps``, ``frac_line``, ``frac_sample``,
                                ``weight_lateral``, ``weight_range``
input flags                     ``pixel_inside``, ``pixel_frame_start``,
                                ``pixel_row_end``
bilinear rows                   ``upper``, ``lower``
estimate, estimate flags        ``estimate``; ``estimate_inside``,
                                ``estimate_frame_start``, ``estimate_row_end``
selected taps and weights       ``row_tap``, ``row_lateral``, ``row_range``
spatial weight                  ``g_tap[s].u_tap.spatial``, ``spatial_tap``
difference                      ``g_tap[s].u_tap.index``, ``difference_spatial``,
                                ``difference_tap``
intensity lookup                ``g_tap[s].u_tap.intensity``, ``lookup_spatial``,
                                ``lookup_tap``
tap weight                      ``g_tap[s].u_tap.tap_weight``, ``weight_tap``
weighted tap                    ``g_tap[s].u_tap.weight``, ``weighted_tap``
weight sums                     ``weight_sum``, ``weighted_sum``
held and sum estimate, flags    ``hold_estimate``, ``hold_flags``,
                                ``sum_estimate``, ``sum_flags``
divide stage ``i``              ``u_divide.remainder[i]``, ``divisor[i]``,
                                ``shifted[i]`` (``i`` < 4), ``zero[i]``,
                                ``carried_estimate[i]``, ``quotient`` (``i`` = 4)
carried flags ``j``             ``carry_flags[j]``
boost detail, boost product     ``u_boost.detail_filtered``, ``detail``;
                                ``boost_filtered``, ``boost``
output register                 ``out_pixel``, ``out_frame_start``, ``out_row_end``
==============================  ===================================================

The flags are the pixel's ``in_inside``, ``in_frame_start`` and
``in_row_end``. They travel with every pixel, so a pixel outside the sector
still gives its frame-start and row-end flags on ``out_frame_start`` and
``out_row_end`` after ``LANE_LATENCY`` cycles.

The divide and boost stages load for every pixel. For an outside pixel their
inputs are normally the held sums and estimates of the last pixel inside the
sector, so they load the values that they already hold and do not toggle. They
do load new values for the first outside pixel after power-up or a scan
session, after a reset that cut a pixel in its weight sums, and, in the boost
product, after a gain write, since the outside pixel's value is 0 in any case
and these cases are rare (design review L1). Every register
that a pixel inside the sector uses is loaded during its own cycles before it
is read, so the value of such a pixel does not depend on what the lane did
before it, outside pixels, gaps in ``in_valid`` and resets included, and
equals that of a lane whose registers load in every cycle. Registers that hold their
value are not cleared by reset, and only the two pipelines, the table's write
flag and the output register have a reset.

The table's write register (``u_table.write_address`` and ``write_data``)
loads the port's address and data only in a cycle with ``cfg_valid`` high,
and the entry or gain that the address names (``u_table.g_entry[k].entry``,
``u_table.gain``) loads at the next edge. A write therefore takes effect as before, at the lookup or
boost stage of the pixels behind it (interface description, section Ports of
the lane).

Frame store
-----------

Eight SRAMs of 1024 words by 64 bits hold two frames of 128 lines by 256
samples. A word holds eight consecutive samples of one line, the first in bits
7:0. For line ``L`` and word ``W = sample / 8``::

    bank    = {L[1:0], W[0]}          8 banks
    address = {buffer, L[6:2], W[4:1]}  10 bits

So each frame takes 512 words of each bank. A window's lines ``l-1`` to ``l+2``
fall in the four line banks, one each, and its samples ``s-1`` to ``s+2`` lie in
one word or in two adjacent words of opposite parity. Every bank is therefore
read at most once per window. A clamped window repeats a line, and its two rows
then read the same word of the same bank.

Reads
~~~~~

From release 2.0 a bank is read only when the word that the address pipeline
names for it is not already held. Neighbouring pixels map to nearly the same
window, so most pixels name the words that the banks gave the pixel before.
Every pixel names a word in each of the eight banks: in each line bank the two
words ``W0 = (s - 1) / 8`` and ``W0 + 1`` of the line that the bank holds in the
window, each in the bank of its parity, even where no tap of the pixel uses
one of them. Each bank keeps a read tag, which is its G1 address register with
a valid bit:

* A pixel that enters G1 inside the sector reads bank ``b`` when the tag of
  ``b`` is clear or its address differs from the pixel's address for ``b``.
* A pixel that enters G1 outside the sector reads bank ``b`` only when the tag
  of ``b`` is clear. Its taps are not specified, since the lane gives 0 for it.
* A read sets the tag to the address read. A bank that is not read keeps
  ``A_MEN`` low and its address register unchanged.
* A write to a bank clears its tag. The internal reset clears every tag.

The G2 register of a bank loads only at the edge after the SRAM has read, for
the frame store or for the memory test, and otherwise keeps the word of the
bank's last read. A valid tag therefore always names the word that the bank's
G2 register holds, because only a write to that bank can change the word, a
write clears the tag, and a memory test clears every tag. Every pixel
inside the sector sees the same taps as with a read of every bank. Because a
clear tag is read by the next pixel whatever its place, every G2 register holds
a word of the store from the first pixel after a reset on, and no register
that reset leaves unknown reaches a lane. The gather stays at five cycles,
since the tag compare lies in the cycle that loads G1.

The SRAM pins take these values:

===========  =========  =========  ========================  =================
cycle        ``A_MEN``  ``A_WEN``  ``A_REN``                 operation
===========  =========  =========  ========================  =================
read         1          0          1                         read
write        1          1          0                         write
idle         0          0          1                         no operation
===========  =========  =========  ========================  =================

``A_REN`` is the complement of ``A_WEN``, as in release 1.x. The macro's
Liberty charges about 92 pJ for a read, 0.44 pJ for an idle edge with
``A_REN`` high and nothing with it low (typical corner), so an ``A_REN`` that
follows ``A_MEN`` would save about 0.35 mW more. It is not used, because
sign-off's power analysis evaluates the Liberty's state conditions with the
pins taken as independent: with ``A_REN`` high in 3% of the cycles like
``A_MEN``, it counted about one read in thirty (run 64, 0.11 mW for the eight
SRAMs). With ``A_REN`` the complement of ``A_WEN`` the read condition follows
``A_MEN`` alone and the figure counts every read.

The design does not depend on the value of ``A_DOUT`` after a write or an idle
edge. The SRAM's datasheet in the kit (RM_IHPSG13_1P_1024x64_c2_bm_bist,
sections Operation Tables and Timing Diagrams) lists both as operations and
draws ``A_DOUT`` unchanged through a no-operation cycle, but states nothing
about ``A_DOUT`` for either, so G2 loads only after a read. One assumption
remains. G2 captures a read's word at the clock edge after the read, which
reaches the G2 registers 0.8 ns (slow corner) to 0.3 ns (fast corner) later
than the SRAM's own edge (Clock insertion). The SRAM then does its next
operation, which after most reads is now an idle edge or a write. The word must
hold on ``A_DOUT`` for that advance and the G2 hold time, whatever the next edge
does. The hold check at G2 uses the Liberty arc from ``A_CLK`` to ``A_DOUT``,
whose minimum (2.64 ns at the fast corner) the Liberty gives for every edge;
the design assumes that ``A_DOUT`` does not change sooner after an idle or write
edge. Release 1.1 made the same assumption for a read followed by a stall or a
write.

The tags are scan flops like every other register. Operation after a scan
session starts with a reset, as it must for the sequencer and the buffers
too, and the reset clears the tags.

Writes, swaps and the collision interlock
-----------------------------------------

A data beat of a line packet writes one word. The writer has priority, and a
write freezes the front pipeline for that cycle, so each data beat costs the
renderer one cycle.

Each buffer is in one of four states: empty, filling, complete or shown. The
writer fills the buffer that is not shown. A line packet with the frame-start
flag starts a frame there. Lines that arrive while no frame has been started,
after reset or after the last frame became complete, are consumed and dropped.
Lines may arrive in any order, and a line that is not sent keeps the store's old
content.

The end of a frame depends on the ``end_on_flag`` field of the geometry copy
that the frame-start line loaded into the buffer:

* ``end_on_flag`` clear, and always in release 1.0: the frame becomes complete
  at the end of the packet of its line ``line_count - 1``. The frame-end flag of
  the line header is ignored.
* ``end_on_flag`` set, from release 1.1: the frame becomes complete at the end
  of the packet of the first line, in arrival order, that carries the frame-end
  flag. Line ``line_count - 1`` has no special role. The frame-start line itself
  may carry the flag, which gives a frame of one packet.

The second rule serves bidirectional sweeps, in which every second frame
arrives from line ``line_count - 1`` down to 0. Under the first rule such a
frame would become complete after its first line. The flag is judged exactly
where release 1.0 judges the line index: only on a line that the writer takes
into a filling frame, at the beat with ``tlast``. A flagged line that is
dropped changes nothing, and a packet cut by a reset never ends a frame,
because the reset empties both buffers. The interface description gives the
outcome of each case in which the flag meets another request.

The sequencer starts an output frame when the previous one has been fully issued
and the other buffer is complete. That buffer becomes the shown one, and the
previous shown buffer becomes the writer's. A complete buffer that has not been
shown is never overwritten: a frame-start line that arrives while the writer's
buffer is complete is held, with ``s_axis_tready`` low after its header beat,
until the swap (design review R1). Rendering a frame takes about 790,528 cycles
and an acoustic frame at 120 frames/s lasts 833,333, so in steady state the
writer never waits.

A pixel's buffer is chosen at issue, 23 stages before G1, and the front
pipeline can be frozen by credits for any length of time. For each buffer a
counter holds the pixels issued and not yet in a lane. It rises at issue and
falls when the pixel enters G5. The writer may write a buffer, or start a frame
in it, only while that counter is zero (design review R2). The counter is 6 bits
wide, since at most 23 + 5 pixels are in flight.

Geometry follows the same rule. Configuration packets write a pending copy of
the geometry. When a frame starts in a buffer, one edge after its frame-start
header is accepted or at the end of its wait, the pending copy is loaded into
that buffer's own copy, which the counter rule guarantees no pixel in flight is
using. Each pixel carries its buffer bit and every stage that needs
geometry selects that buffer's copy, so the geometry that is shown always belongs
to the frame that is shown.

Range, lateral and intensity table writes and gain writes take effect when they
reach the stage that uses them. Pixels in flight during such a write may use old
or new entries.

Credits and the output FIFO
---------------------------

The output FIFO holds 16 beats of 32 data bits with ``tlast`` and ``tuser``. A
credit counter, reset to 64 pixels, falls by one for every pixel that enters G1
and rises by four, one cycle after each beat leaves the FIFO. The front pipeline
advances only while the counter is above zero. The loop from G1 through the
gather (5 cycles), the lane (about 20), the merge (3), the FIFO and the
registered return is about 31 cycles, in which 31 pixels enter at full rate.
With the partial beat that the merge is building, at most 35 pixels are needed
in the loop, so 64 credits keep full rate with ``m_axis_tready`` high, and spells
of back-pressure stop the renderer without loss.

Throughput
----------

An output frame at 120 frames/s has 833,333 cycles for 786,432 pixels. One
acoustic frame of 128 lines of 32 words costs 4,096 write cycles, so a frame is
issued in 790,528 cycles and 42,805 cycles (5.1%) are left as margin. The
rendering rate counted from the first to the last pixel issued of a frame is then
995 pixels per 1000 cycles, against the goal of 944. At 3 taps a cycle a lane
takes 6 cycles per pixel (at most 667), and at 2 taps 8 cycles (at most 500), so
a smaller setting misses the goal (design review R9).

Memory test
-----------

The memory test checks every cell of the eight SRAMs at speed, on ``clk`` at
100 MHz in the ``func`` mode. The controller ``kamchatka_memory_test`` tests
all eight SRAMs in parallel, with one address, one operation and one data word
for all of them, and compares each SRAM's read words on its own. It reaches
each SRAM through its functional pins, by a multiplexer in
``kamchatka_sram_1024x64`` in front of the macro, and the macro's BIST port stays
parked. The chip starts the test on ``bist_start`` and reads the result on
``bist_done`` and ``bist_fail``, one fail bit for each SRAM instance (bit ``b``
for ``u_sram_b``, which holds bank ``b``).

Algorithm
~~~~~~~~~

The test runs March C- once on each of two data backgrounds, first the solid
and then the checkerboard background. Each element visits all 1024 addresses
in its order and applies its operations to each address before moving to the
next. The two operations on one address take two consecutive cycles.

=======  ==========  ==========  ======
element  order       operations  cycles
=======  ==========  ==========  ======
M0       ascending   w0          1,024
M1       ascending   r0, w1      2,048
M2       ascending   r1, w0      2,048
M3       descending  r0, w1      2,048
M4       descending  r1, w0      2,048
M5       ascending   r0          1,024
=======  ==========  ==========  ======

Ascending runs from address 0 to 1023, descending from 1023 to 0. March C-
leaves the order of M0 and M5 free, and both are run ascending here. A
background gives the words that stand for 0 and 1:

============  ========================================  ==============
background    word written for 0 at address ``a``       word for 1
============  ========================================  ==============
solid         ``0x0000_0000_0000_0000``                 the complement
checkerboard  ``0x5555_5555_5555_5555`` for even ``a``  the complement
              and ``0xAAAA_AAAA_AAAA_AAAA`` for odd
              ``a``
============  ========================================  ==============

The checkerboard alternates between neighbouring bits of a word and between
neighbouring addresses. It is a checkerboard in the logical bit and address
order, because the macro's datasheet does not give the order of its array.
With both backgrounds the test finds stuck-at and transition faults in every
cell, address-decoder faults, and inversion and idempotent coupling faults
between cells of different words, with the aggressor at a lower or a higher
address than the victim. Coupling between two cells of one word is not
covered, because with these backgrounds some pairs of bits in a word are
always written with equal values (design review M3). The test takes
2 x 10,240 = 20,480 operations.

Every read of the test (the reads of M1 to M5) is compared, and the frame
store's own reads in the drain are not. An SRAM takes a read at an edge, its G2
register captures the word at the next edge, and at the edge after that the
controller compares all 64 bits with the word that the background and element
expect. A
mismatch sets the SRAM's fail bit, which stays set until the next accepted
start or reset.

Sequence
~~~~~~~~

Edges are counted from the edge that accepts the start, edge 0.

=================  =========================================================
edge               event
=================  =========================================================
0                  the start is accepted; ``bist_done`` and every
                   ``bist_fail`` bit clear, ``s_axis_tready`` falls, and the
                   block is halted
1 to 8             drain: writes of beats taken up to edge 0 and reads of
                   pixels in G1 at edge 0 reach the SRAMs, and the pixels
                   past G1 leave the gather
9 to 20,488        the SRAMs take the test's operations, one an edge
20,490             the last compare lands; ``bist_done`` rises and
                   ``bist_fail`` holds the result
=================  =========================================================

The test thus takes 20,490 cycles from the start edge to ``bist_done``, or
204.9 us at 100 MHz. A start is accepted at a rising edge of ``clk`` at which
``bist_start`` is high, ``bist_start`` was low at the previous edge, the
internal reset is released, and no test is running. The internal reset counts
as ``bist_start`` high, so a start needs a low sampled after the release, and
a pin left high through a reset starts nothing (design review M1). A test runs
from edge 0 through edge 20,490. A rise while it runs is ignored and does not
start a second test when the first ends, and the earliest new start is at edge
20,491. A test that has ended does not keep a new start out: a new rise of
``bist_start`` clears the result and runs the test again.

Halt and the streams
~~~~~~~~~~~~~~~~~~~~

From the start edge until the next reset the block is halted. ``s_axis_tready``
is low from edge 0, so a beat taken at edge 0 is the last, and it is processed
as usual. A start thus cuts an input packet as a reset does. The words taken
up to edge 0 are written, an intensity or gain word's entries reaching the
lanes by edge 10, and the rest of the packet waits. A frame-start header that
waits at edge 0 may still start its frame in the drain, when its buffer's
counter reaches zero, and loads the buffer's geometry copy then. The sequencer
swaps no buffer after edge 0. The sequencer issues no pixel and the front pipeline holds its
contents from edge 1. A pixel that entered G1 at edge 0 or earlier goes on
through the gather, the lane and the merge, and each beat that the merge
completes enters the output FIFO. The FIFO keeps the AXI4-Stream rules during
and after the test: a beat that is valid stays valid, with its signals stable,
until ``m_axis_tready`` takes it, so the test does not depend on the
compositor. A beat that the merge has only partly filled is never sent. The
frame that was being rendered is therefore cut, as by a reset.

A halted block stays halted after the test, because the test has overwritten
both buffers and the front pipeline still holds pixels that were issued
before the start. Operation resumes only after a reset, which empties both
buffers, clears the front pipeline, the credits and the read tags, and leaves
the parser in its discard state. The detection block then sends the
synchronization packet and the geometry again, as after any reset, and any
table or gain packet that the start cut.

State after a test
~~~~~~~~~~~~~~~~~~

The beats and pixels taken up to edge 0 finish in the drain, so the state is
final from edge 10 and stays so until the reset.

=============================  =================================================
state                          after a test, before the reset
=============================  =================================================
SRAMs                          the last background's words for 0 where no
                               fault is
buffers                        as the beats taken up to edge 0 left them
                               (empty, filling or complete); no swap after
                               edge 0, so the shown buffer is the one shown at
                               edge 0, now with the test's words
read tags                      clear from edge 1 on, so no G2 word of the test
                               can stand for a store word
collision interlock counters   the pixels that the halt holds in the front
                               pipeline, final from edge 5
range, lateral and intensity   as left by the words taken up to edge 0, as are
tables, gain, geometry         the pending geometry and each buffer's copy
lanes                          tables and gain as above, no pixel in flight
``bist_done``, ``bist_fail``   the result, until the next accepted start or
                               reset
=============================  =================================================

The reset that follows keeps the tables and gain, as every reset does, and
sets the pending geometry to its reset value.

Reset during a test
~~~~~~~~~~~~~~~~~~~

The internal reset ends a test at once, in any element and at any address.
``bist_done`` and every ``bist_fail`` bit are low while it is asserted and
after it, the SRAM pins return to the frame store, which holds them idle, and
the halt ends. The SRAMs' contents are then unspecified, and both buffers are
empty as after any reset. Since the reset counts as ``bist_start`` high, the
earliest start after it is at the second edge after the release, with
``bist_start`` low at the first.

Multiplexer and compare
~~~~~~~~~~~~~~~~~~~~~~~

While the controller selects the test, ``kamchatka_sram_1024x64`` gives the
macro the controller's ``A_MEN``, ``A_WEN``, ``A_ADDR`` and ``A_DIN``, and
``A_REN`` is the complement of the chosen ``A_WEN`` as in operation. The select
rises at edge 8 and falls at edge 20,488, so the SRAMs take idle edges from the
frame store before and after the test. A bank's G2 register loads after every
edge at which its macro read, whichever side drove the pins, so the compare
reads the G2 registers and adds no load to ``A_DOUT``. The controller keeps
the expected word's polarity and address parity for two edges beside each
read, and compares in the cycle after the G2 load, over a full clock period.
The multiplexer sits between the G1 registers and the SRAM pins, where the
address side has over 5 ns of slack.

The controller's registers, the expected-word pipeline and the fail bits are
behind one clock gate, which is enabled from the start edge until
``bist_done`` rises. Only the register that samples ``bist_start`` loads in
every cycle, so an idle controller draws almost nothing in the workload.

Clocks, reset and modes
-----------------------

There is one clock, ``clk``, at 10 ns. The detection block and the compositor
share it, so nothing crosses a clock domain.

Reset
~~~~~

``rst_n`` may be asserted and released at any time. The reset synchronizer
``kamchatka_reset_sync`` samples it in two flops without a reset of their own,
so the internal reset asserts and releases only on ``clk`` edges, and the port
outputs change only from timed paths (second review, case 2). Every other flop
of both levels with a reset takes the synchronized reset on its asynchronous
clear, and each lane receives it on its own ``rst_n`` port, so the lane's release
is a timed path. In ``shift`` mode the synchronizer is bypassed and ``rst_n``
drives the internal reset directly.

================================  ==============================================
event                             effect
================================  ==============================================
``rst_n`` falls                   the internal reset asserts at the second rising
                                  edge of ``clk`` after it
internal reset asserted           every control register clears, both streams
                                  stop (``s_axis_tready`` and ``m_axis_tvalid``
                                  low), both buffers become empty, the pending
                                  geometry and the credits take their reset
                                  values, every bank's read tag clears, a
                                  memory test ends, and ``bist_done`` and
                                  ``bist_fail`` are low
``rst_n`` rises                   the internal reset releases at the second rising
                                  edge of ``clk`` after it
first edge after the release      ``s_axis_tready`` rises, and the parser is in
                                  its discard state
================================  ==============================================

The minimum reset is ``rst_n`` low for 3 rising edges of ``clk``: two to pass the
synchronizer and one with the internal reset asserted, which clears every stage.
Nothing else needs clearing, because the handshakes of both streams are held low
by registers that the reset clears in that cycle and the output FIFO is emptied.
Beats taken before the edge that asserts the internal reset complete their
handshake, and an input beat taken at that edge is lost whole. A line word is
written at the third edge after its beat is taken, so a reset that asserts at or
before that edge may leave the word's old content. Configuration words are cut
as the interface description states (section Tables and gain). The tables
(range, lateral, intensity) and the gain keep their contents through a reset,
and the stored frames are no longer shown.

After reset the parser discards beats up to and including the first ``tlast``,
because the detection block may still be in the middle of a packet. The
detection block therefore sends a one-beat synchronization packet after every
reset of this block, before any configuration or line, which is consumed and
dropped whether or not a packet was cut (second review, case 3). The writer then
ignores lines until a frame-start line arrives, and a buffer is complete only when
its frame began with one (design review R6).

Modes
~~~~~

=========  ===========  ===============  =========  ==============================
mode       ``scan_en``  ``test_mode``    period     use
=========  ===========  ===============  =========  ==============================
``func``   0            0                10 ns      operation
``shift``  timed        1                40 ns      scan session: shift and capture
=========  ===========  ===============  =========  ==============================

``test_mode`` stays at 1 through shift and capture, so the resets never come from
a scan-loaded synchronizer flop (design review R5). A scan session runs at the
shift period with ``rst_n`` inactive. After the last shift edge ``scan_en``
falls, one capture edge follows, and ``scan_en`` rises again before the first
edge of the unload. Every input, ``scan_en`` included, changes within 10 ns of
an edge, and the next edge follows 40 ns after that edge, so ``scan_en`` falls
and rises at least 30 ns ahead of the edge that needs it. The ``shift`` mode
holds only ``test_mode``, so it times the whole session: the shift paths, the
capture's functional paths, and each change of ``scan_en`` through its buffer
tree to the scan enable of every scan flop and clock gate, at setup and hold.
The ``func`` mode holds both test pins at 0, as the chip ties them in
operation, and times the functional paths again at 10 ns. ``make
scan-enable-final`` fails unless timed paths from ``scan_en`` reach the scan
enable of every scan flop and clock gate in ``shift`` at both levels, and flat
timing does the same across both.

The capture is timed at the shift period and not at 10 ns, because
``scan_en`` reaches every flop of both levels through a tree that spans the
die. On release 5.0's layout, whose constraints did not time it, that tree
took up to 11.04 ns at the top and 7.36 ns in the lane at the slow corner
(run 121), and a capture at 10 ns would leave it 6.0 ns after the 4.0 ns
input delay of ``func``. A faster tree would cost area
and power for a capture that checks only the logic's static behaviour.

Every flop of both levels is a scan flop. Chains are stitched
inside each lane and inside the top, and the top joins the lane chains through
its own ports, with a lockup latch wherever a chain passes between clock trees.
The lane has 2 chains and the top 8. Each top chain begins with one lane chain,
whose ``scan_in`` pin stays on the top's ``scan_in`` port as the RTL connects it,
and continues from the lane's ``scan_out`` pin through one lockup latch on the
top's tree into the top's own flops.

Clock gates
~~~~~~~~~~~

Every clock gate is a ``kamchatka_clock_gate``, whose test enable is
``scan_en``. At the top, each stage of the front pipeline, the table and geometry
registers, the configuration path, the write data and address of each bank and
each bank's G2 register and the memory test controller are gated. In the lane every register is gated
(section Lane registers) except the two valid pipelines, the table's write
flag and the output register, which load in every cycle.

Timing budgets
--------------

SRAM read and hold
~~~~~~~~~~~~~~~~~~

At the slow corner the SRAM read takes 7.34 ns, or 7.71 ns with the 5% late
derate. With 0.3 ns of uncertainty and 0.34 ns of scan-flop setup, the read path
from ``A_CLK`` to the G2 registers has::

    10.0 - 0.3 - 0.34 - 7.71 = 1.65 ns

for wire and clock skew, so the G2 registers are placed at the ``A_DOUT`` pins.
The SRAM's hold requirement is 1.00 to 1.07 ns on ``A_DIN`` and 0.82 to 0.96 ns on
``A_ADDR`` at the slow corner, and 0.31 to 0.44 ns at the fast corner, against a
G1 scan flop's clock-to-output of 0.37 ns and 0.17 ns. The SRAM clock pins are
therefore on an early branch of the tree, advanced by at least 0.8 ns at the slow
corner and 0.3 ns at the fast corner (design review R7). The address side has
over 5 ns of slack, and the advance adds to the read margin too.

Clock insertion
~~~~~~~~~~~~~~~

Insertion delay is at most 4.6 ns to any flop, lane flops included. The lane's
own tree is budgeted at 1.4 ns, so the top may take up to 3.2 ns to the lane
pins and 4.6 ns to its own flops. The top delivers each lane's ``clk`` pin ahead
of the middle of its own flops by the lane's own insertion in place, 1.05 ns, so
that the flops of both levels line up. The tree is built from buffers and
inverters under a skew bound of 0.15 ns. From small changes of the placement
the builder chooses between a shallow tree and one a level deeper and about
0.3 ns later. Release 6.0's layout has the deeper one, 12 to 15 levels, and
its flops lie between 2.798 and 3.812 ns at the slow corner (run 131), the
latest being ``u_stream_in.beat_data[35]``. The SRAM clock pins are on buffer
chains of their own, taken off the clock ahead of the main tree, which sits
behind a trunk of eight buffers (1.01 ns, for a target of 0.9 ns) so that the
farthest SRAM, 2.9 mm from the clock pin, can still be reached early enough at
the fast corner.

Hold margins of the top's stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold at the top is mended in three stages of the flow, each on its own
parasitics. The clock tree stage times the placement's estimate, the routing
stage the global routes' estimate, and the ECO the routed extraction, which
sign-off and flat timing also read. Each stage mends only the endpoints under
its margin, up to that margin, and leaves every other endpoint as it is. A
stage's margin covers the fall of hold from its own parasitics to the routed
extraction, so that the endpoints that it mends still meet hold once routed.

The falls were measured on release 3.0's routed top, whose netlist was timed
under all three parasitics (``make hold-drift``). They are taken at every
endpoint whose hold under the stage's estimate was below 0.15 ns, that is
release 3.0's margin of 0.1 ns and 0.05 ns above it, in the worst scene of
each endpoint:

==================  =========  =================  =========  =================
endpoint group      under the  worst fall from    under the  worst fall from
                    placement  the placement, ns  global     the global
                    estimate                      routes     routes, ns
==================  =========  =================  =========  =================
flop ``D``          619        0.065              556        0.067
flop ``SCD``        3,713      0.066              3,661      0.066
SRAM ``A_DIN``      230        -0.131             none
all                 4,562      0.066              4,217      0.067
==================  =========  =================  =========  =================

The fall lies in the clock tree, not in the data wires. At the scan input of
``u_frame_store.gen_data[7].stored[2]`` the extraction brings the launch
register's clock 0.260 ns earlier and the capturing register's 0.220 ns
earlier than the placement's estimate does, the common part of the two
branches gives 0.018 ns less credit and the data path is 0.007 ns shorter, so
hold falls by 0.066 ns. The SRAM data inputs gain at least 0.131 ns from
either estimate to the extraction, so they need no margin of their own. No
lane pin or output port lay under 0.15 ns.

=============  ====================  ==============  ===========  ==========
stage          parasitics            fall of hold    guard        margin
=============  ====================  ==============  ===========  ==========
clock tree     placement estimate    0.066 ns                     0.07 ns
routing        global routes         0.067 ns        0.01 ns      0.08 ns
ECO            extraction            none            0.01 ns      0.01 ns
=============  ====================  ==============  ===========  ==========

The routing stage's margin holds the ECO's own guard on top of its fall, so
that the ECO has no hold to mend on a routed top. The ECO's parasitics are
the final ones, and on release 3.0's first layout its fast scene and flat
timing agreed within 0.0003 ns at every register, lane, SRAM and clock-gate
endpoint, so its margin is only a guard of 0.01 ns for the nets that it
routes again. Every input port with an input delay keeps 0.04 ns more at
the ECO, since flat timing counts the delays from a reference register among
the flops of both levels and the flow from one among the top's alone. The gap
moves with the layout: flat hold from every input port read 0.0334 ns less
than the flow's on release 3.0's first top and 0.003 to 0.004 ns less on
release 5.0's.

The lane's stages follow the same rule from release 5.0, with margins from
the lane's own falls, measured in the same way on release 5.0's first routed
lane, whose tree and routing stages still padded every endpoint to 0.05 ns:

==================  =========  =================  =========  =================
endpoint group      under the  worst fall from    under the  worst fall from
                    placement  the placement, ns  global     the global
                    estimate                      routes     routes, ns
==================  =========  =================  =========  =================
flop ``D``          746        0.049              754        0.033
flop ``SCD``        292        0.037              302        0.027
clock gate          2          0.004              2          -0.004
all                 1,040      0.049              1,058      0.033
==================  =========  =================  =========  =================

The largest falls are at the range weight registers behind the lane's input
pins. The lane's ECO keeps a margin of 0.03 ns, because the flow's extraction
read hold 6 ps under sign-off's on the lane, and the routing stage holds it
on top of its fall:

=============  ====================  ==============  ===========  ==========
stage          parasitics            fall of hold    guard        margin
=============  ====================  ==============  ===========  ==========
clock tree     placement estimate    0.049 ns                     0.05 ns
routing        global routes         0.033 ns        0.03 ns      0.07 ns
ECO            extraction            none            0.03 ns      0.03 ns
=============  ====================  ==============  ===========  ==========

Lane budget
~~~~~~~~~~~

The lane's input and output delays, clock latency and boundary transitions are
one set that holds in all four placed contexts, with no figure for one instance
alone. Delays count from the mean clock arrival at the lane's registers. The
set was revised once from the worst placed context, and stands in the lane's
constraints by port group:

==============  ================  ================  ==================================
port group      func, min / max   shift, min / max  source or load
==============  ================  ================  ==================================
``in_*``        -0.3 / 1.5 ns     -0.3 / 1.5 ns     the G4 launch registers
``cfg_*``       -0.1 / 4.3 ns     -0.1 / 4.3 ns     the configuration writer
``rst_n``       0.0 / 5.3 ns      0.0 / 16.7 ns     the synchronized reset's tree
``scan_in``     -0.8 / 6.0 ns     -0.8 / 12.0 ns    the top's scan pins
``scan_en``     held at 0         -0.3 / 18.8 ns    the top's scan enable tree
``out_*``       0.0 / 3.1 ns      0.0 / 3.1 ns      the output merge
``scan_out``    0.0 / 7.6 ns      0.0 / 22.6 ns     a lockup latch
==============  ================  ================  ==================================

Every input is driven by ``sg13g2_buf_2``, with a 0.4 ns edge at its input and
0.30 pF of the top's wire behind it, so that the lane's inputs see edges of
0.95 ns at the slow corner and 0.40 ns at the fast corner. Every output drives
50 fF. The clock latency is 1.4 ns from the ``clk`` pin to the lane's flops.
``test_mode`` is held by case analysis in both modes, and ``scan_en`` in
``func``.

The first set gave every input 6.0 ns and every output 6.0 ns (0.0 ns at the
minimum, 10 ns in ``shift``), a driver with no wire behind it, 20 fF of load
and 1.6 ns of latency. In the placed contexts of the first flat run its input
edges were 0.05 ns against up to 0.74 ns, its loads 20 fF against up to 39 fF,
and the ``scan_out`` delay, ``rst_n`` and ``scan_in`` in ``shift`` were
exceeded, so it did not hold. The revised maxima are the worst of two top
layouts with 0.5 ns added (1.0 ns for the reset, whose tree is built anew with
each top layout), and the minima lie 0.15 ns or more ahead of the earliest
context behind the driving cell. The scan inputs and ``scan_en`` get 0.4 ns
more, since they are counted from the top's own mean clock, which moved against
the lanes' between layouts. The ``scan_en`` figures in ``shift`` follow the
same rules from the worst context of two tops timed in ``shift`` with
``scan_en`` free: release 5.0's, at 17.885 ns the latest, and the first top
laid out with these constraints, at 1.110 ns the earliest (runs 121 and 123).
``make lane-context`` measures the contexts from the flat
layout and ``make lane-budget`` holds the lane's own constraints to them.

Top ports
~~~~~~~~~

The ``s_axis`` interface has 4.0 ns in both directions and the ``m_axis``
interface 5.5 ns, counted from the mean clock arrival at the port registers.
Clock, reset, scan and memory test pins have 4.0 ns in ``func``. In ``shift`` mode every port
gets 10 ns of the 40 ns period.

Floorplan
---------

The outlines are estimates until the first synthesis, and are derived again from
its cell counts. All objects are found by query in the scripts.

Lane
~~~~

The lane is a 2:1 rectangle in landscape at 62% utilization. The plan of
17,000 cells, about 0.33 mm2 after scan and repair, gave a core of about
1030 x 515 um. The first synthesis came out smaller, at 12,226 cells and
190,687 um2, so the outline is derived from the netlist itself, with 6% added
for the buffers of repair, hold fixing and the clock tree::

    core area = cell area * 1.06 / 0.62
    height    = sqrt(core area / 2),  width = 2 * height

The first routed lane was laid out with 15% added and ended at 57.4%, because
those buffers came to 7%. With 6% the netlist's 216,991 um2 give a core of
862.08 x 430.92 um (114 rows) and a die of 871.68 x 438.48 um, and the routed
lane is at 62.5%. Signals use Metal1 to Metal4. Pins are on Metal3
along the west edge (inputs, clock, reset, scan) and the east edge (outputs),
in one placement for all instances. Metal1 and Metal5 both run horizontally in
SG13G2, so the grid is the Metal1 rails, vertical Metal4 straps in VDD and VSS
pairs about every 50 um, and horizontal Metal5 straps, with the supply pins on
Metal5 (design review R8).

Top
~~~

The top is a 1.4:1 rectangle, first estimated at 3150 x 2250 um for the planned
lane, and derived again from the lane's view at 3005.76 x 2147.04 um. From west
to east:

=================  ===========================================================
region             contents
=================  ===========================================================
west strip         ``s_axis`` pins at mid height, input register, parser, writer
frame-store        2 columns by 4 rows of SRAMs. Rows 1 and 3 (from the north)
cluster            are placed R0 and rows 2 and 4 MX, so each pair faces a
                   channel of 121 um that holds G1, G2 and G3 of its two line
                   banks. Each row holds both parities of one line bank, parity
                   0 in the west column
spine              sequencer, CORDIC, weight tables, row select, lane launch
lane column        lanes 0 to 3 from north to south, all R0, 18.9 to 22.7 um
                   apart
east strip         output merge, FIFO, ``m_axis`` pins at mid height
=================  ===========================================================

The SRAM is 784.5 x 336.5 um with its pins on its bottom edge. The two columns
are 60 um apart, because Metal5 runs east to west, so every north-south wire of
the cluster passes through that gap; at 30 um a trial global route overflowed
there by 4,295 tracks. The cluster is 2 x 784.5 + 60 = 1629 um wide and 4 x
336.5 + 2 x 121 + 38 = 1625 um tall. The lane column is 4 x 438.5 + 2 x 18.9 +
22.7 = 1814 um tall and is centred, so lanes 1 and 2 sit at the cluster's mid height
and lanes 0 and 3 farthest from it. The west strip (151.2 um, which puts the SRAMs' west edge on a routing cell
boundary), the cluster, the
spine (254 um), the lane column (872 um) and the east strip (100 um) give the
die width. Clock, reset and scan pins are on the south edge under the spine.
The SRAMs block Metal1 to Metal4, so top signals cross them only on Metal5
between the macro straps. All four lanes meet one lane budget.

The synchronized reset had 544 loads in release 3.0 (540 clear pins and the
four lane ``rst_n`` pins). The memory test controller adds 36 clear pins, and
release 4.0's planned tree from the synchronizer in the spine has 87 buffers in
three levels (75, 10 and 2). ``scan_en`` has a tree of its own.

The memory test controller drives the same address, operation and data to all
eight SRAMs, so its registers sit at the cluster's centre, in the column gap
where the back channel crosses it, the point nearest to all eight pin edges.
The soft blockages of the gap and the channel leave that box out (design
review M4). Its compare gates are placed freely between the G2 bands and the
fail bits, and its pins join the clock and scan pins on the south edge.

Register bands keep the G1 and G2 registers of each SRAM, and the multiplexer
in front of its pins, within 30 um of its pin edge, and the launch registers of each lane within 100 um west of it. Soft
blockages keep logic out of the column gap, the back channel between rows 2 and
3 and the lane gaps.

Power
~~~~~

The top's grid is the Metal1 rails, TopMetal1 and TopMetal2, with its supply
pins on TopMetal2. Metal5 straps run across each SRAM's Metal4 supply pins and
join TopMetal1. Over the cell rows the rails join TopMetal1 directly, because
Metal5 straps there left the rails beneath them without vias.
TopMetal1 straps land on each lane's Metal5 pins. The static drop limit of 3% is
split per rail into 1.0% (12 mV at 1.2 V) inside a lane and 2.0% (24 mV) at the
top, because the drops of the two levels add.

Every wire and via of both grids must also stay within the kit's DC current
limit for its layer and width or cut count (SG13G2 Process Specification,
section 2.15). The kit gives these limits for 105 C only, and they are applied
as they stand. The narrowest paths are the Metal1 rails (0.44 um, 0.44 mA) and
the lanes' 2.2 um Metal5 pins (4.4 mA).

Spare cells
~~~~~~~~~~~

From release 5.0 both levels carry groups of spare cells, so that a small
logic fix after tape-out can be made in the metal and via layers alone,
without a new base-layer mask set for the top or for the hardened lane.
Synthesis does not see them. The flow places every group before the logic,
fixed and marked ``dont_touch``, so that placement, the clock tree, repair,
hold repair and the ECO stage neither use, size nor move them, and fill is
placed around them.

A group holds one cell of each kind below and three tie cells, in two
abutting rows of 26.88 um. The kinds are those that a small fix takes: an
inverter, two-input NAND and NOR, AOI21 and OAI21 for a gate in a condition, a
two-input multiplexer for a select, XOR2 for a parity or a compare, a strong
buffer for a long new wire, and a register of the design's own scan-flop type
with its reset. The final netlists are built mostly from the same functions at
the X1 drive (release 4.0's top: 3,607 ``inv_1``, 1,144 ``nand2_1``, 928
``nor2_1``, 721 ``a21oi_1``, 1,232 ``o21ai_1``, 851 ``xor2_1`` and 7,472
``sdfrbpq_1``; the lane likewise). The spares take the X2 drive where the kit
has it, because the wire that a fix adds is longer than a netlist's local
wires, and an X1 cell where the kit has only that. The netlists' most used
complex cell, ``a22oi_1`` (3,992 at the top and 1,981 in the lane), is what
synthesis makes of a two-way select, which the multiplexer gives in one
cell, so it is not among the spares.

=========  ======================  =========  ===========================
kind       cell                    area, um2  inputs held at 0 by
=========  ======================  =========  ===========================
``inv``    ``sg13g2_inv_2``        7.26       ``tie0``
``nand2``  ``sg13g2_nand2_2``      10.89      ``tie0``
``nor2``   ``sg13g2_nor2_2``       10.89      ``tie0``
``aoi21``  ``sg13g2_a21oi_2``      14.52      ``tie0``
``oai21``  ``sg13g2_o21ai_1``      9.07       ``tie1``
``mux2``   ``sg13g2_mux2_2``       19.96      ``tie1``
``xor2``   ``sg13g2_xor2_1``       14.52      ``tie1``
``buf``    ``sg13g2_buf_8``        23.59      ``tie2``
``flop``   ``sg13g2_sdfrbpq_1``    63.50      ``tie2``
ties       3 ``sg13g2_tielo``      21.77
group                              195.96
=========  ======================  =========  ===========================

Every input of a spare is held at 0 by a tie cell of its group and every
output is open, so a spare draws only leakage and no input floats. The kit's
gates may not be tied to a rail directly, and a tie cell drives at most eight
inputs, the library's fanout limit, so each group has three. The flip-flop's
clock, data, scan data, scan enable and reset pins are all at 0. It stays in
reset with its output at 0, takes no clock edge and no power from the tree,
and needs no place on a scan chain. Spare flip-flops are not on the chains,
because an unused spare has no function to test and would only lengthen the
chains. A fix that takes one into use connects its clock to a nearby leaf of
the tree or clock gate output and its reset to the reset tree, and threads it
into the nearest chain by cutting one scan net, as an ECO's new registers are
(section Releases and ECOs). Its scan enable joins the ``scan_en`` tree. The
flow's constraint check accepts the spare flip-flops' clock pins, and only
those, as register pins without a clock.

Instances are named ``spare_C_R_KIND``, where ``C`` and ``R`` number the
group's pitch cell from the core's south-west corner, and the ties
``spare_C_R_tie0`` to ``tie2``.

Reach and pitch
^^^^^^^^^^^^^^^

A fix inserts a spare into an existing path, so it adds a wire from the
driver to the spare and one from the spare to the load. Each is at most the
distance from a logic cell to the nearest spare of the kind, the reach ``d``.
The routing layers' figures of the flow's parasitic estimate are at most
2.54 ohm/um (Metal2) and 0.183 fF/um (Metal3). At the slow corner an X1 NAND
drives about 4.42 kOhm and an X2 spare 2.21 kOhm (slope of the Liberty delay
tables against load). The added delay is then about

    t = (4.42 kOhm + 2.21 kOhm) x 0.183 fF/um x d + 2 x 0.5 x 2.54 ohm/um x 0.183 fF/um x d^2

and the spare's own input and the load's pin are in the path already.

=====  ========  ==========  ============  =============  ==================
level  reach     wire cost   worst setup   endpoints      groups
                 at slow     slack, slow   under 1 ns
=====  ========  ==========  ============  =============  ==================
lane   200 um    0.26 ns     0.40 ns       43 of 3,776    5 x 3 = 15
top    300 um    0.41 ns     0.75 ns       0 of 17,427    90 in 12 x 9 cells
=====  ========  ==========  ============  =============  ==================

The slacks are those of release 5.0's layouts, the top's from flat timing and
the endpoint counts from the flow's slow scene. The cost stays under the worst
setup slack of each level, so that a fix of one gate closes on any path, the
lane's tightest included. A driver weaker than an X1 NAND, or a longer wire,
takes the spare buffer (0.55 kOhm) as a repeater. The top's paths keep more
slack, so its reach is longer and its groups fewer.

The groups stand in a regular pattern of pitch cells fitted to the core: five
by three of 172.4 x 143.6 um in the lane and twelve by nine of 248.9 x 236.9
um at the top. A cell of the core can then lie no farther from its group than
half the cell's width and height, plus the spread of the kinds within a
group (13 um either way). Each pitch cell that has free rows holds one group,
at the legal place nearest the middle of its free rows. A group that falls
inside a fence (the G1 and G2 bands of each SRAM, the lane launch bands, the
lane configuration registers, the memory test controller and the reset
synchronizer) joins the fence's cells, and no group straddles a fence's edge.
Macros and their halos keep groups out. Soft blockages (the column gap, the
back channel and the lane gaps) only keep the global placer out, and repair
buffers stand in them, so groups stand there too. At the top the SRAMs and
lanes cover 18 of the 108 pitch cells, where no group stands.

==========================  ==========  ===========
figure                      lane        top
==========================  ==========  ===========
groups                      15          90
spare cells                 180         1,080
spare cell area             2,939 um2   17,636 um2
share of the level's cells  1.3%        2.3%
==========================  ==========  ===========

The lane's outline is frozen, so the spares take 0.8 points of its core:
release 5.0's lane fills 64.1% of the core, 63.3% without the spares, against
the 62% that the outline was planned for. At the top the standard cells
fill 28.2% of the core that the macros leave free, and the spares 0.6 points
of it.

Changes in metal alone
^^^^^^^^^^^^^^^^^^^^^^

A change made after tape-out may only alter the layers from Metal1 up. The
base layers, the kit's front-end layers up to and including the contact, stay
as they are, since a new set of them means new wafers from the start. Two
layouts of one level are compared on these layers by ``make
base-layer-compare``, which fails on any difference. The layers are those
below Metal1 in the kit's layer table:

===========================  ====  ============================================
layer                        GDS   datatypes
===========================  ====  ============================================
Activ                        1     0, 2, 20, 22, 23, 26, 27, 28
BiWind                       3     0, 26
GatPoly                      5     0, 2, 22, 23, 26, 27, 28
Cont                         6     0, 26
nSD                          7     0, 21
BasPoly                      13    0, 2
NWell                        31    0, 2
nBuLay                       32    0, 2, 21
EmWind                       33    0, 26
PWell                        46    0, 2, 21
the other front-end layers   see   0 (PEmWind 11, pSD 14, NLDB 15, SalBlock
                             list  28, DeepCo 35, ThickGateOx 44, PLDB 45,
                                   PEmPoly 53, EmPoly 55, LDMOS 57, PBiWind 58,
                                   Varicap 70, Flash 71, EmWind3 90, EmWiHV3
                                   91, RedBuLay 92, ColOpen 101, EXTBlock 111,
                                   NLDD 112, PLDD 113, NExt 114, PExt 115,
                                   NExtHV 116, PExtHV 117, INLDPWL 127,
                                   nBuLayCut 131, ColWind 139, FGEtch 153,
                                   CtrGat 154, FGImp 155, EmWiHV 156, isoNWell
                                   257)
===========================  ====  ============================================

The layer table is that of the SG13G2 Layout Rules (chapter Layer Table), and
the boundary follows the SG13G2 Process Specification (section Main
Processing Sequence), in which contact definition is the last step before
Metal1. Any other datatype that a layout holds on these layer numbers is
compared too. Metal1 and everything above it (the vias, MIM, the top metals
and passivation) may change. Marker, recognition, boundary and text layers
make no mask and are not compared.

A change takes a spare into use by cutting the tie net at the spare's inputs
in Metal1 or above, routing the new connections to its pins, and leaving the
tie cell in place with its remaining loads. Fill is not moved.

Releases and ECOs
-----------------

A release is frozen once it is signed off. A change asked for after it is made
either as an ECO on the release's layout or as a new base release, whose RTL
changes and whose top is laid out again by the flow.

An ECO follows these rules:

* The release's RTL, testbench and layout scripts stay as they are, so that
  ``make`` still rebuilds the release's database from them.
* An RTL change and the testbench and reference model change are patches in
  ``eco/``, which ``make`` applies to a copy of the sources.
* The ECO is a script on the top's final database of the release. Every cell of
  that database keeps its place. New and resized cells go into free sites, the
  changed nets are routed again incrementally, antennas are repaired, fill is
  placed again, and the result is extracted and streamed to GDS.
* New registers are scan flops on an existing chain and are clocked from an
  existing clock gate output or leaf of the tree.
* The ECO has its own sign-off configuration, with the same limits, a frozen
  table that holds at least placement, pins, pin order and outline of the start
  database, and its own targets: no start cell moved, and a ceiling on cells
  added derived from the resynthesis of the patched RTL.
* The lane is not changed, and the flat timing, lane budget, scan, four-state
  and DC current checks run on the ECO's top with the release's lanes.

A new base release keeps the top's outline, pin placement and the placement of
the SRAMs and lanes, so that it replaces the previous release without a change
to the chip.

========  ==========================================================
release   content
========  ==========================================================
1.0       the design as described here, without the rows below
1.1       ECO 1 on release 1.0's layout: the frame-end flag
          (``end_on_flag`` in the geometry, bit 9 of the line header);
          its review is in the design review, under ECO 1
2.0       a new base: release 1.1's function in the RTL, and frame-store
          reads only where a bank's word is not held (Reads, above);
          the lanes are release 1.0's
3.0       a new base: the lane's registers load only where a pixel
          needs them (Lane registers), for power
4.0       a new base: the memory test (section Memory test) with its
          pins; the lanes are release 3.0's
5.0       a new layout of both levels with spare cells (section Spare
          cells); the RTL, outlines, pins and macro places are release
          4.0's
6.0       a new layout of both levels whose ``shift`` mode times
          ``scan_en`` and the capture (section Modes); the RTL, outlines,
          pins and macro places are release 5.0's
========  ==========================================================

Release 2.0 changes no port, no pixel and no rendering rate of release 1.1.
Its aim is power. Release 1.1 draws 148.2 mW in the workload run, 69.6 mW of it
in the SRAMs, where a read costs about 92 pJ at the typical corner against
0.44 pJ for an edge with ``A_MEN`` low. Release 2.0's goal is at most 95 mW at
the top in the same run, each lane counted with its own power.

Sizes
-----

The lane is planned at about 17,000 cells and the top at about 15,000 of its
own. ``TAPS_PER_CYCLE`` in ``kamchatka_pkg`` is planned at 4 and may be 2 to 4.
The first synthesis at the slow corner gave:

==============  ======  =======  =========  ====  ===========  ======
level           logic   buffers  registers  ties  clock gates  total
==============  ======  =======  =========  ====  ===========  ======
lane            9,962   379      1,807      2     76           12,226
top, own cells  13,176  1,185    7,525      2     90           21,990
==============  ======  =======  =========  ====  ===========  ======

Four taps a cycle is the largest legal setting and the only one that meets the
throughput goal, so it stays. At 3 taps the lane is 10,309 cells and at 2 taps
8,256. The lane is therefore 28% under its plan and the top 47% over, most of
it in registers that the function needs: the two weight tables (2,048), the
CORDIC pipeline (1,251), the lane launch registers (820), G1 and G2 (1,120)
and the output FIFO (544). The counts are recorded in the run table. Release
4.0's memory test brings the top's synthesis to 24,790 cells, 2,466 more than
release 3.0, under the ceiling of 30,000 (run 81), and release 5.0's, against
the new lane's views, gives 24,801, and release 6.0's 24,802 (run 131). The
spare cells are not synthesized and count in no figure.
