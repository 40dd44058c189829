Kamchatka-SC interface description
==================================

The block has two AXI4-Stream interfaces on one clock: ``s_axis`` from the
detection block, 64 bits wide, and ``m_axis`` to the display compositor, 32 bits
wide. Configuration shares the input stream. There is no register bus. The
arithmetic that turns stored samples into output pixels is given in the
Kamchatka-SC specification, section Arithmetic.

Ports of the top
----------------

=================  ===  =====  ====  ===============================================
port               dir  width  edge  function
=================  ===  =====  ====  ===============================================
``clk``            in   1      S     clock, 100 MHz
``rst_n``          in   1      S     reset, active low, synchronized inside
``s_axis_tdata``   in   64     W     eight 8-bit samples, first in bits 7:0
``s_axis_tvalid``  in   1      W
``s_axis_tlast``   in   1      W     last beat of a packet
``s_axis_tready``  out  1      W     registered
``m_axis_tdata``   out  32     E     four pixels, leftmost in bits 7:0
``m_axis_tvalid``  out  1      E     registered
``m_axis_tlast``   out  1      E     last beat of an image row
``m_axis_tuser``   out  1      E     first beat of a frame
``m_axis_tready``  in   1      E
``scan_en``        in   1      S     scan shift enable, 0 in operation
``test_mode``      in   1      S     scan session, 0 in operation
``scan_in``        in   8      S     scan chain inputs
``scan_out``       out  8      S     scan chain outputs, low until stitched
``bist_start``     in   1      S     a rise starts the memory test
``bist_done``      out  1      S     registered, the test has ended
``bist_fail``      out  8      S     registered, bit ``b`` for ``u_sram_b``
=================  ===  =====  ====  ===============================================

Both streams follow AXI4-Stream: a beat transfers in a cycle in which ``tvalid``
and ``tready`` are both high at the rising edge of ``clk``. ``m_axis_tvalid``
stays high and the beat's signals stay stable until it is taken. ``m_axis_tdata``
is 0 while ``m_axis_tvalid`` is low, so it never carries an unknown value.

Ports of the lane
-----------------

======================  ===  =====  ====  ===============================================
port                    dir  width  edge  function
======================  ===  =====  ====  ===============================================
``clk``                 in   1      W
``rst_n``               in   1      W     synchronized reset from the top
``scan_en``             in   1      W
``test_mode``           in   1      W     not used inside the lane
``scan_in``             in   2      W
``scan_out``            out  2      W
``in_valid``            in   1      W     a pixel is presented this cycle
``in_taps``             in   128    W     tap[r][c] in bits 8*(4r+c)+7 : 8*(4r+c)
``in_frac_line``        in   5      W
``in_frac_sample``      in   5      W
``in_weight_lateral``   in   32     W     row r in bits 8r+7 : 8r
``in_weight_range``     in   32     W     column c in bits 8c+7 : 8c
``in_inside``           in   1      W     0 renders the pixel as 0
``in_frame_start``      in   1      W     pixel (0, 0)
``in_row_end``          in   1      W     last pixel of a row
``cfg_valid``           in   1      W     write one table entry
``cfg_addr``            in   7      W     0 to 63 intensity table, 64 gain
``cfg_data``            in   8      W
``out_valid``           out  1      E     one cycle per pixel
``out_pixel``           out  8      E
``out_frame_start``     out  1      E     copy of ``in_frame_start``
``out_row_end``         out  1      E     copy of ``in_row_end``
======================  ===  =====  ====  ===============================================

``in_valid`` may be high at most once in any ``LANE_CYCLES`` consecutive
cycles (``ceil(16 / TAPS_PER_CYCLE)``, 4 at the built setting). A pixel presented
in cycle 0 leaves with ``out_valid`` high in cycle ``LANE_LATENCY`` (19 at four
taps a cycle, from ``kamchatka_pkg``), in the order of arrival. A pixel with
``in_inside`` low leaves with ``out_pixel`` at 0 and with its own
``in_frame_start`` and ``in_row_end`` on ``out_frame_start`` and
``out_row_end``. While ``out_valid`` is low, ``out_pixel``, ``out_frame_start``
and ``out_row_end`` are 0. The value of a pixel inside the sector depends only on
its own inputs and on the table and gain, never on the pixels, gaps or resets
before it.

A write presented on the ``cfg_`` pins in cycle ``c`` changes its entry or the
gain at the edge that ends cycle ``c + 1``. A ``cfg`` write and a pixel may
arrive in one cycle; pixels already in the lane may use the old or the new
entry. Addresses 65 to 127 are ignored. The intensity table and the gain keep
their contents through reset and start unknown after power-up, so the detection
block configures them before the first frame. A scan session leaves scan data
in them, and in the top's tables, through the reset that follows it, so the
detection block configures them again after a scan session, as after power-up.

Input packets
-------------

Every packet starts with a header beat, whose bits 63:56 hold the type code, and
ends with the beat on which ``s_axis_tlast`` is high. A header with ``tlast`` is
a packet of one beat. Header bits that the tables do not name are ignored.

========  ===============  ===============================================
code      packet           data beats
========  ===============  ===============================================
``0x00``  synchronization  none; consumed and dropped
``0x01``  line             one per eight samples
``0x02``  configuration    the words of one target
others    unknown          consumed to ``tlast`` and dropped
========  ===============  ===============================================

Line header
~~~~~~~~~~~

=======  ============================================================
bits     field
=======  ============================================================
6:0      line index, 0 to 127
8        frame start
9        frame end, from release 1.1; read only when the frame's
         ``end_on_flag`` is set, ignored otherwise
24:16    sample count, a multiple of 8 from 8 to 256 (bits 18:16 ignored)
63:56    ``0x01``
=======  ============================================================

Data beat ``k`` (from 0) writes word ``k`` of the line, samples ``8k`` to
``8k+7``, for ``k`` below the sample count divided by 8 (a count of 0 is taken as
256). Further beats up to ``tlast`` are dropped, and words that a short packet
does not reach keep their old content. A line index at or above the frame's line
count is written like any other line and is never read.

Configuration header
~~~~~~~~~~~~~~~~~~~~

=======  ============================================================
bits     field
=======  ============================================================
3:0      target
63:56    ``0x02``
=======  ============================================================

======  ===================  =====  =====================================================
target  contents             words  entry placement
======  ===================  =====  =====================================================
0       geometry             2      below
1       range table          16     entry ``e`` in word ``e / 8``, bits ``8(e mod 8)+7 : 8(e mod 8)``
2       lateral table        16     as the range table
3       intensity table      8      as the range table
4       boost gain           1      bits 7:0, unsigned Q4.4
others  none                 0      packet dropped
======  ===================  =====  =====================================================

Data beat ``k`` writes word ``k`` of its target. Beats past the target's size are
dropped, and a short packet leaves later words unchanged. Entry ``e`` of the
range and lateral tables is the weight of fraction ``e / 4`` and tap ``e mod 4``.
An intensity table word or a gain word is passed to all four lanes one entry per
cycle, so ``s_axis_tready`` is low for 7 cycles after each such word that is
written. A range or lateral table word is written in one cycle.

Geometry words
~~~~~~~~~~~~~~

======  =======  ========================  =======================================
word    bits     field                     reset value
======  =======  ========================  =======================================
0       15:0     ``apex_x``, signed        0
0       31:16    ``apex_y``, signed        0
0       47:32    ``angle_start``, signed   0
0       63:48    ``line_scale``            0
1       23:0     ``radius_start``          0
1       47:32    ``radius_scale``          0
1       54:48    ``line_count`` - 1        0 (1 line)
1       61:56    ``sample_words`` - 1      0 (1 word); values above 31 are read as 31
1       62       ``end_on_flag``           0 (the frame ends at line
                                           ``line_count`` - 1); from release 1.1
======  =======  ========================  =======================================

Other bits are ignored. The words are written to the pending geometry. A
frame-start line loads the pending geometry into its buffer's copy at the edge
at which its frame starts, and that copy is used for every pixel of the frame.
The frame starts one edge after the header beat is accepted, or, for a header
that must wait, at the edge at which the wait ends (after the swap, with the
buffer's counter at zero). A detection block that keeps release 1.0's rule
must write bit 62 as 0, since release 1.0 ignored it.

Tables and gain
---------------

===================  ===========  ====  ======================  ==========
register             entries      bits  index                   location
===================  ===========  ====  ======================  ==========
range table          128          8     frac_sample * 4 + c     top
lateral table        128          8     frac_line * 4 + r       top
intensity table      64           8     abs difference >> 4     each lane
boost gain           1            8     none                    each lane
pending geometry     2 words            none                    top
buffer geometry      2 x 2 words        buffer                  top
===================  ===========  ====  ======================  ==========

The tables and the gain keep their contents through reset. The geometry copies
reset to the values above.

A configuration word reaches its registers a fixed number of rising edges after
the edge that accepts its beat on ``s_axis``:

=================================  ===============================
word                               written at edge
=================================  ===============================
range or lateral table word        2, all eight entries at once
intensity table word, entry ``k``  ``3 + k`` (``k`` = 0 to 7), in all four lanes
boost gain                         3, in all four lanes
geometry word                      1, into the pending geometry
=================================  ===============================

A reset cuts a word at the edge that asserts the internal reset. Every entry
written at or before that edge holds its new value, and every later entry of the
word keeps its old value. A beat accepted at that edge is lost whole. A cut
intensity table word therefore leaves entries ``0`` to ``j`` new and the rest
old, and the four lanes always hold the same table. The geometry copies reset,
so a cut geometry word leaves no trace.

Output stream
-------------

Beats leave in raster order, 256 beats per row and 768 rows per frame. Beat
``k`` of row ``y`` holds pixels ``4k`` to ``4k+3`` of that row. ``m_axis_tlast``
is high on beat 255 of every row and ``m_axis_tuser`` on beat 0 of row 0. A frame
is always sent whole once its first beat has left, unless a reset or a memory
test cuts it.

Where requests meet
-------------------

``s_axis_tready`` is low only in the cases named here (reset, the 7 cycles
after a written intensity table or gain word, a frame-start header that waits,
a memory test) and high in every other cycle.

================================  ==================================================
case                              outcome
================================  ==================================================
line write and pixel read in one  the write is done and no pixel enters G1 in that
bank in one cycle                 cycle; the front pipeline holds
write to a buffer with pixels     cannot happen: the writer waits (``s_axis_tready``
in flight                         low) until the buffer's counter is zero
frame-start line while the        header taken; ``s_axis_tready`` stays low from
writer's buffer is complete       the next beat until the frame starts, after the
                                  swap and once the counter is zero, whatever the
                                  packet's length
frame-start line while the        the partial frame is abandoned and the new one
writer's buffer is filling        starts in the same buffer
swap and frame-start line in      the swap happens first; the line waits for the old
one cycle                         shown buffer's counter to reach zero
line without frame start, no      consumed and dropped
frame started
line after the frame completed    consumed and dropped
geometry packet while frames are  written to the pending copy only; no frame in the
stored or shown                   store or on screen changes
range or lateral table write      takes effect at the lookup stage; pixels there in
during rendering                  that cycle or later see the new entry, the order
                                  with pixels ahead of it is free
intensity table or gain write     as above, at each lane's lookup or boost stage
during rendering
``m_axis_tready`` low             the beat is held; when the FIFO's credits run out,
                                  the front pipeline freezes; no pixel is lost
``s_axis_tvalid`` low in a        the parser waits; no timeout
packet
reset in mid-packet               the packet is cut; after reset beats are discarded
                                  up to and including the first ``tlast``
reset during a configuration      entries written up to the edge that asserts the
word                              internal reset are new, later ones keep their old
                                  value (see Tables and gain)
reset during a frame's output     the output frame is cut; ``m_axis_tvalid`` falls
                                  with the internal reset, and the next frame starts
                                  with ``m_axis_tuser``
first packet after reset          discarded as above; the synchronization packet
                                  that the detection block sends first absorbs it
================================  ==================================================

From release 1.1, with ``end_on_flag`` set in the geometry copy of the frame
that is filling, the frame-end flag (header bit 9) meets the other rules as
follows. With ``end_on_flag`` clear every row above holds as in release 1.0
and bit 9 is ignored.

================================  ==================================================
case                              outcome
================================  ==================================================
flag on the frame-start line      the copy that this line loads decides; with
                                  ``end_on_flag`` set in the pending geometry the
                                  frame is complete at the end of this packet (a
                                  frame of one line)
flag on a frame-start line that   the line is held as above; the frame starts at
waits for the swap                the end of the wait and loads the pending
                                  geometry then. It is complete at the later of
                                  that edge and the packet's ``tlast``, so a packet
                                  of one beat completes the frame as it starts
flag on a line that is dropped    no effect (no frame started, or the frame already
                                  complete)
flag on a line index at or above  the line is written like any other line and is
the line count                    never read; the frame is complete at its ``tlast``
flag on a short packet            the frame is complete at the packet's ``tlast``;
                                  words it does not reach keep their old content
flag on a header with ``tlast``   the frame is complete at that header beat; no
                                  word is written
flag on a packet cut by a reset   no frame becomes complete; the reset empties
                                  both buffers
line ``line_count - 1`` without   written like any other line; the frame stays
the flag                          filling
frame-start line before the flag  the partial frame is abandoned and the new one
                                  starts in the same buffer, with the pending
                                  geometry's ``end_on_flag``
reset between the flag and the    the complete frame is lost with both buffers;
swap                              nothing is shown until a new frame completes
geometry write while a frame is   written to the pending copy only; the filling
filling                           frame keeps the ``end_on_flag`` that its
                                  frame-start line loaded
geometry word accepted just       the word reaches the pending copy one edge after
before a frame-start header       its beat is accepted, and the frame starts one
                                  edge after its header is accepted, so a header
                                  accepted in the very next cycle loads the new
                                  word
================================  ==================================================

From release 2.0 a bank is read only when its read tag does not hold the
pixel's address for it (Kamchatka-SC specification, section Frame store,
Reads). Reads and writes meet on a bank's tag as follows. None of these cases
changes a pixel on ``m_axis``.

================================  ==================================================
case                              outcome
================================  ==================================================
pixel inside the sector at the    no SRAM access (``A_MEN`` low); the bank's G2
address of the bank's last read,  register keeps the word of that read, which the
no write to the bank since        pixel uses
write to a bank between two       the write clears the tag; the second pixel reads
reads of one address              the SRAM and sees the written word if the write
                                  hit that address
write and read of one bank in     cannot happen: a write holds the front pipeline,
one cycle                         so no pixel enters G1 in that cycle
pixel outside the sector          only banks with a clear tag are read, and their
                                  tags are set; the lane gives 0 for the pixel
first pixel after a reset,        every bank is read, since the reset cleared every
inside or outside the sector      tag; a reset between a read and its G2 load
                                  leaves the tag clear
bank whose word no tap of the     read by the same rule as the others, with the
pixel uses                        address that the address pipeline names for it
first pixel inside the sector     the buffer bit is part of the address, so a bank
after a swap                      whose tag holds an address of the other buffer
                                  is read
buffer written while the other    the writes clear the tags of the banks that they
is shown, then shown again        reach, and those banks are read again; a bank
                                  that no write reached and that still holds a
                                  valid tag in this buffer is not read, and its
                                  word is the store's
scan shift or capture             tags and G2 registers take scan data; operation
                                  afterwards starts with a reset
================================  ==================================================

Memory test at the ports
------------------------

The memory test is described in the Kamchatka-SC specification, section Memory
test. At the ports it works as follows, with edges counted from the edge that
accepts the start (edge 0).

=====================  ============================================================
signal                 behaviour
=====================  ============================================================
``bist_start``         sampled at every rising edge; a start is accepted where it
                       is high after being low at the previous edge, with the
                       internal reset released and no test running (edges 0 to
                       20,490); the internal reset counts as high
``bist_done``          low from edge 0, high from edge 20,490 until the next
                       accepted start or reset; low after reset
``bist_fail[b]``       low from edge 0, set by the first mismatch in a read of
                       ``u_sram_b`` and kept; final while ``bist_done`` is high;
                       low after reset
``s_axis_tready``      low from edge 0 until the first edge after the next
                       reset's release
``m_axis_*``           beats of pixels that entered G1 by edge 0 leave as usual,
                       under ``m_axis_tready``; no other beat follows until the
                       next reset
=====================  ============================================================

``bist_start`` has the ``func`` input budget of 4.0 ns and ``bist_done`` and
``bist_fail`` the output budget of 4.0 ns, counted from the mean clock arrival at
the top's registers. In ``shift`` mode each has 10 ns. All three are timed at
the 10 ns period, like every other path of the test.

================================  ==================================================
case                              outcome
================================  ==================================================
start with input beats waiting    the beat taken at edge 0, if any, is the last;
                                  its write reaches the SRAM before edge 9, and
                                  the rest of the packet waits with
                                  ``s_axis_tready`` low until the reset
start with output beats pending   every valid beat stays valid until taken; the
                                  test runs and ends whether or not they are taken
start while a test runs           ignored; the running test goes on, and no second
(edges 1 to 20,490)               test follows it
new rise of ``bist_start`` after  a new test, with the result cleared at its start
a test has ended                  edge
reset during a test               the test ends; ``bist_done`` and ``bist_fail``
                                  low; the block operates after the release as
                                  after any reset
``bist_start`` high through a     no test starts; a start needs ``bist_start`` low
reset and after its release       at an edge after the release, so the earliest
                                  start is at the second edge after it
start with a table or gain        the words taken up to edge 0 are written and the
packet in progress                rest waits; the detection block sends the packet
                                  again after the reset
input beat in the first cycle     not taken: ``s_axis_tready`` stays low until a
after ``bist_done`` rises         reset
scan session, then a test         the session ends with a reset as always; the
                                  test then starts from the reset state
================================  ==================================================

Reset at the ports
------------------

``s_axis_tready`` and ``m_axis_tvalid`` are low from the edge that asserts the
internal reset until the first edge after its release. The internal reset
asserts at the second rising edge after ``rst_n`` falls and releases at the
second rising edge after it rises. The minimum reset is 3 rising edges with
``rst_n`` low. In ``shift`` mode ``rst_n`` acts directly. ``bist_done`` and
``bist_fail`` are low from the edge that asserts the internal reset.
