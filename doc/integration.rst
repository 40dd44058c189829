Kamchatka-SC integration notes
==============================

Kamchatka-SC is delivered as the top level ``kamchatka`` with its layout, and
the hardened lane ``kamchatka_lane`` with its abstract, its constraints and its
budget, which the top places four times. The ports, packets and registers are
given in the Kamchatka-SC interface description. Every figure below names the
run that made it; the runs are listed in the run table. The figures are
those of release 6.0 (run 131 and the runs of its layout), and the sections
Release 1.1 to Release 6.0 give what each release changed for the chip.

Hand-off views
--------------

``make views`` builds every view from each level's signed-off final database,
into ``build/views/kamchatka_lane/`` and ``build/views/kamchatka/``. None of
these files is committed; each is rebuilt from the committed sources.

================================  =================================  ============================================
view                              file                               written by
================================  =================================  ============================================
GDS                               ``LEVEL.gds``                      the stream stage; the top's with the lane
                                                                     and SRAM layouts merged
abstract                          ``LEVEL.lef``                      the slow corner's views run
timing model, slow / typ / fast   ``LEVEL_slow.lib`` and so on       one views run per corner
netlist                           ``LEVEL.v``                        the slow corner's views run
netlist with supplies             ``LEVEL_supplies.v``               the slow corner's views run
parasitics                        ``LEVEL_slow.spef`` and so on      one views run per corner
constraints                       ``LEVEL_func.sdc``,                one run per mode on the final layout
                                  ``LEVEL_shift.sdc``
checksums                         ``SHA256SUMS``                     the hand-off step
================================  =================================  ============================================

Each corner's Liberty and SPEF are written in a run of their own, since with
several corners loaded the fast view would take the slow corner's delays.
The timing models are written in the ``func`` mode, which holds both test
pins, so they have no arcs from ``scan_en`` and none into the scan inputs;
the chip times ``shift`` with the netlist, the SPEF and ``LEVEL_shift.sdc``. The
SPEF are the routed layout extracted with the kit's rules for the router, the
same rules that sign-off extracts with. Those rules are nominal, so, as in
sign-off, the slow corner's file is its capacitance times 1.12 (maximum RC),
the fast corner's times 0.88 (minimum RC) and the typical one as extracted;
each file states this in its ``*C_UNIT`` line, and the resistance is the
nominal one in all three. The kit also carries separate minimum and maximum
rule decks for another extractor, which were not used.

The lane's abstract and models in ``build/views/kamchatka_lane`` are copies of
the files that the top's synthesis, layout and sign-off read, so the top was
signed off with exactly these views.

Before ``make views`` ends, every set is read back in fresh sessions of the
router's timer: at each corner the netlist with the cell and macro Liberty,
both modes' SDC and the SPEF, which must annotate every driver; at each corner
the abstract and the timing model against the netlist's ports, pin by pin with
their directions and the two supply pins; and the netlist with supplies, which
must link and hold ``VDD`` and ``VSS``. For each mode, the delivered SDC
are read in a session that has no clock arrival helper, and the level's own
constraints with the helper in another, both on the delivered netlist and
SPEF at all three corners. The two must give the same constraints as the timer
holds them and the same worst setup and hold slack at every port. An SDC that
sources any file is refused before it is read. The top's read-back takes the
lane's hand-off abstract and models. A warning or an error in any session
stops it. Three damaged copies of the lane's views show it stopping: one SPEF
without its first net, one abstract with a pin renamed and one functional SDC
that sources the helper again.

The SDC of both levels stand alone. Each holds the constraint commands that
the level's own SDC of that mode runs on the final layout, one command a line
with its ports, pins and clocks named and with the comments that stand above
them, and sources no file. The level's own SDC count every input and output
delay from the mean clock arrival at the level's registers through the
sign-off tool's clock arrival helper (``/opt/signoff/sdc.tcl``). In the
delivered SDC that reference is written into each ``set_input_delay`` and
``set_output_delay`` as ``-clock clk -reference_pin`` with the register clock
pin that the helper picks on the routed layout with the three corners loaded
together, the one nearest the mean at every corner (release 6.0, run 131):

==================  =========================================================  ========================
level               reference pin                                              from the mean at slow,
                                                                               typ and fast, ns
==================  =========================================================  ========================
``kamchatka_lane``  ``u_divide.carried_estimate[37]$_DFF_P_/CLK``              +0.0010, -0.0005, -0.0001
``kamchatka``       ``u_cordic.gen_step[1].u_stage.out_tag[1]$_DFF_P_/CLK``    +0.0014, -0.0014, -0.0009
==================  =========================================================  ========================

Sign-off times each corner in a session of its own and picks the nearest
register at that corner, so its port slacks can differ from the delivered
SDC's by these few picoseconds. The pin is the same in both modes. A new
layout gives another pin, so the SDC are delivered with the layout that they
were written from.

Pins
----

All four lanes are placed R0 with the one pin placement of the lane's
abstract, their origins at x = 2034.24 um and y = 1542.24, 1084.86, 623.70
and 166.32 um (lanes 0 to 3) in the top. The lane's pins face west to the
top's spine and east to the output merge. The top's pins are on Metal3 at the
west and east edges and on Metal2 at the south edge; its signals use Metal1 to
Metal5, and the lane's Metal1 to Metal4.

.. include:: integration_pins.rst

Supplies
--------

The top's ``VDD`` and ``VSS`` pins are its TopMetal2 straps, 4 um wide,
running the full width of the die every 50 um, alternating. The chip's grid
must meet every one of them at both ends, at the west and the east edges of
the die: the top's IR drop and DC current figures below come from a sign-off
model that feeds each strap 2 um inside both edges, and hold only for a grid
that does the same. Inside the top, vertical TopMetal1 straps under the
TopMetal2 straps carry the supply down to the Metal1 rails, to Metal5 straps
over the SRAMs, which meet the SRAMs' Metal4 supply pins, and to the lanes.

The lane's ``VDD`` and ``VSS`` pins are its Metal5 straps, 2.2 um wide, every
50 um. The top's TopMetal1 straps land on them through TopVia1, so a top that
places the lane again must land its grid on each strap in the same way.

Clock
-----

The insertion delay from the top's ``clk`` pin to the clock pins of its flops,
lane flops included and SRAMs left out, from the flat timing of run 131 at each
corner:

========  ===============  ===============  ==================================================
corner    minimum (ns)     maximum (ns)     latest flop
========  ===============  ===============  ==================================================
slow      2.798            3.812            ``u_stream_in.beat_data[35]``
typical   1.755            2.358            the same register
fast      1.190            1.554            ``u_weight_lookup.window_frac_sample[2]``
========  ===============  ===============  ==================================================

The flops of the four lanes lie between 2.798 and 3.367 ns at the slow corner,
1.755 and 2.121 ns at the typical corner and 1.190 and 1.444 ns at the fast
corner. The spare flops take no clock and are left out.
The SRAM clock pins are on an early branch, ahead of the flops (the
Kamchatka-SC specification, section Clock insertion). The specification holds
the insertion to 4.6 ns at the slow corner; the chip's tree balances to the
``clk`` pin with these figures.

Power, IR drop and DC current
-----------------------------

==============================  ===================  ===================  =====
figure                          ``kamchatka_lane``   ``kamchatka``        run
==============================  ===================  ===================  =====
power at the workload           7.87 mW              61.90 mW             131
power in the memory test        0.882 mW             92.04 mW             129
static IR drop                  0.029%               0.146%               131
static IR drop, memory test     none                 0.211%               129
its share of the 3% budget      1.0%                 2.0%
worst DC current ratio          0.063                0.151                131
==============================  ===================  ===================  =====

The workload is the bench's rendering of a frame, with the memory test idle.
The top's power counts each lane with the power of its own analysis on the
same activity: 7.87 mW at the workload, and 0.882 mW in the memory test, in
which no pixel reaches a lane, so the SRAMs draw about 73.7 mW of the test's
92.04 mW. The IR drop is static, with the supplies ideal at the sources named
above for the top and at the lane's Metal5 pins for the lane. The worst DC
current of the lane is on a Metal1 rail, 0.023 mA on 0.26 um. At the top it
is on a lane's Metal5 supply pin under a TopMetal1 strap, 0.664 mA on
2.2 um in lane 0, and the TopMetal2 entries carry at most 0.014 of their
limit. The DC current ratios are against the kit's limits for 105 C, the only
ones that it gives; the specification asks for 125 C.

What the chip must still do
---------------------------

* Metal fill and density: neither level carries fill, and the DRC runs of
  sign-off did not apply the kit's density rules. The chip's fill and density
  check cover both levels.
* SRAM test: run the memory test (section Memory test) in production test
  and read ``bist_fail``. The macros' own BIST ports stay tied off inside the
  top.
* Supply: feed every TopMetal2 strap at both ends, as above.
* Clock: balance the chip's tree to the top's ``clk`` pin with the insertion
  above.

Neighbors
---------

The detection block drives ``s_axis`` and the display compositor takes
``m_axis``. Both run on ``clk`` and need no synchronizer. The detection block
must send a one-beat synchronization packet (type ``0x00``) after every reset of
this block, before any configuration or line, because the first packet after a
reset is discarded up to its ``tlast``. It must then send the geometry, the
range, lateral and intensity tables and the boost gain before the first frame,
since the tables start unknown after power-up. The compositor keeps the last
frame, because a frame is rendered only once for each acoustic frame.

Reset
-----

``rst_n`` may change at any time. It is synchronized inside, so both assertion
and release take effect at the second rising edge of ``clk`` after the change,
and ``clk`` must run during reset. The minimum reset is 3 rising edges with
``rst_n`` low. The tables and the gain keep their contents through a reset.

Test
----

=========  ===========  ===============  =========  ==========================
mode       ``scan_en``  ``test_mode``    period     use
=========  ===========  ===============  =========  ==========================
``func``   0            0                10 ns      operation
``shift``  1            1                40 ns      scan shift at 25 MHz
capture    0            1                40 ns      one capture edge, ``rst_n``
                                                    high, timed in ``shift``
=========  ===========  ===============  =========  ==========================

Keep ``test_mode`` at 1 through shift and capture, so the resets never come from
a scan-loaded synchronizer flop, and hold ``rst_n`` high. The capture edge
follows the last shift edge by one shift period, and the first unload edge
follows the capture edge by one more. ``scan_en`` must fall after the last
shift edge and at least 30 ns before the capture edge, and rise after the
capture edge and at least 30 ns before the first unload edge, both counted,
as every port's delay, from the mean clock arrival at the registers. That
arrival is at most 3.403 ns after the ``clk`` pin at the slow corner and at
least 1.365 ns at the fast corner (sign-off's mean and the delivered SDC's
reference register, run 131), so at the ``clk`` pin ``scan_en`` changes
between 3.5 and 11.3 ns after an edge. Its tree takes up to 4.70 ns to the
top's scan flops and clock gates and 2.97 ns inside a lane at the slow
corner (run 131).
Capture paths are the functional ones. Every flop of both levels is a scan
flop. The top has eight chains, ``scan_in[n]`` to ``scan_out[n]``, each
starting with chain ``n mod 2`` of lane ``n div 2`` and continuing, through
one lockup latch on the top's tree, into the top's own flops:

=======  ====================  ===========  ==============
chain    lane segment          lane flops   shift length
=======  ====================  ===========  ==============
0        lane 0, chain 0       909          1857
1        lane 0, chain 1       908          1856
2        lane 1, chain 0       909          1857
3        lane 1, chain 1       908          1856
4        lane 2, chain 0       909          1857
5        lane 2, chain 1       908          1856
6        lane 3, chain 0       909          1857
7        lane 3, chain 1       908          1857
=======  ====================  ===========  ==============

The shift lengths are those of the shift bench on the final netlist of run 131.
The lane alone has two chains of 909 and 908 flops.

Memory test
-----------

The top tests its eight SRAMs itself, at speed on ``clk`` in the ``func``
mode, with March C- on a solid and a checkerboard background (Kamchatka-SC
specification, section Memory test). The chip runs it as follows:

1. Hold ``scan_en`` and ``test_mode`` at 0, ``clk`` at 100 MHz and
   ``bist_start`` low, and reset the block (``rst_n`` low for at least 3
   rising edges).
2. Raise ``bist_start``. It must be sampled low at one edge after the reset's
   release, since the reset counts as high, and the first edge that then
   samples it high is the start edge (edge 0). It may stay high.
3. Wait for ``bist_done``, which rises 20,490 cycles after the start edge,
   204.9 us at 100 MHz.
4. Read ``bist_fail[7:0]`` while ``bist_done`` is high. Bit ``b`` set means
   that SRAM ``u_sram_b`` (frame-store bank ``b``) returned a wrong word in at
   least one read. All bits low is a pass.
5. Reset the block before operation, then send the synchronization packet and
   the geometry, as after any reset. A test started from reset leaves the
   tables and gain as they were.

A start is also accepted in operation. The block then stops taking input
beats, delivers the output beats of the pixels already in the gather and the
lanes under ``m_axis_tready``, and stays halted after the test until a reset
(interface description, section Memory test at the ports). A table or gain
packet that the start cut must be sent again after the reset.

The test reaches each SRAM through a multiplexer in front of its functional
pins and compares the read words at the G2 registers, so it covers the arrays,
the multiplexer's test inputs, the macros' pins and the G2 registers. The
frame store's own inputs of the multiplexer are covered by neither the memory
test nor scan, because their only load is the macro (design review M5).

Spare cells
-----------

From release 5.0 both levels hold groups of spare cells for a logic fix in
the metal and via layers alone (Kamchatka-SC specification, section Spare
cells). Every group has one cell of each kind below, held at 0 by three tie
cells of its own, with every output open. The flip-flops are not on the scan
chains, take no clock and stay in reset.

=========  ======================  ==========  ==========
kind       cell                    lane        top
=========  ======================  ==========  ==========
``inv``    ``sg13g2_inv_2``        15          90
``nand2``  ``sg13g2_nand2_2``      15          90
``nor2``   ``sg13g2_nor2_2``       15          90
``aoi21``  ``sg13g2_a21oi_2``      15          90
``oai21``  ``sg13g2_o21ai_1``      15          90
``mux2``   ``sg13g2_mux2_2``       15          90
``xor2``   ``sg13g2_xor2_1``       15          90
``buf``    ``sg13g2_buf_8``        15          90
``flop``   ``sg13g2_sdfrbpq_1``    15          90
ties       ``sg13g2_tielo``        45          270
=========  ======================  ==========  ==========

The lane's groups stand on a grid of five by three pitch cells over its core,
so all four lane instances carry the same 15 groups. The top's stand on a grid
of twelve by nine pitch cells wherever rows are free: the west and east
strips, the strips north and south of the cluster, the two pin channels, the
column gap and the back channel with the memory test controller, the spine,
the lane launch bands and the lane gaps. Each final DEF names every spare as
``spare_C_R_KIND`` with its place, and ``make spare-checks`` lists them by
group and measures the distance from every logic cell to the nearest spare of
each kind (at most the reach: 200 um in the lane, 300 um at the top).

A fix takes a spare into use as follows, in Metal1 and above only:

1. Choose the nearest spare of the kind from the spare report of the level.
2. Cut the spare's inputs from their tie net, and leave the tie cell in place.
3. Route the new connections to the spare's pins. A spare flip-flop also
   takes a clock from the nearest leaf of the tree or clock gate output, its
   reset from the reset tree, its scan enable from the ``scan_en`` tree, and a
   place on the nearest scan chain by cutting one scan net.
4. Extract the changed layout, time it in both modes at every corner, and
   compare it with the released GDS on the base layers (``make
   base-layer-compare FIRST=... SECOND=...``), which must find no difference.

The base layers are the kit's front-end layers up to and including the
contact, listed in the specification. A change in the lane alters all four
instances at once, and its views must be written again for the top.

Lane budget
-----------

The lane is signed off alone under one budget set for all four of its placed
contexts, written into the lane's hand-off SDC. Delays count from the mean
clock arrival at the lane's registers:

==============  ================  ================
port group      func, min / max   shift, min / max
==============  ================  ================
``in_*``        -0.3 / 1.5 ns     -0.3 / 1.5 ns
``cfg_*``       -0.1 / 4.3 ns     -0.1 / 4.3 ns
``rst_n``       0.0 / 5.3 ns      0.0 / 16.7 ns
``scan_in``     -0.8 / 6.0 ns     -0.8 / 12.0 ns
``out_*``       0.0 / 3.1 ns      0.0 / 3.1 ns
``scan_out``    0.0 / 7.6 ns      0.0 / 22.6 ns
==============  ================  ================

Every input is driven by ``sg13g2_buf_2`` with 0.30 pF of the top's wire behind
it, every output drives 50 fF, and the clock latency from the lane's ``clk`` pin
to its flops is 1.4 ns. ``scan_en`` and ``test_mode`` are held by case analysis.
The Kamchatka-SC specification, section Lane budget, gives how the set was
derived; the run record Lane budget revision gives each instance's worst
boundary slack.

A top that places the lane again, or moves it, must recheck:

* that each instance's boundary stays inside the set, with ``make
  lane-budget``, which measures the four contexts from the flat layout and
  holds the lane's constraints to them;
* flat timing across both levels at every corner, with ``make flat-timing``;
* that each lane's ``clk`` pin is served ahead of the top's own flops by the
  lane's own insertion in place, about 1.05 ns at the slow corner.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, the frame-end flag of the interface
description (line header bit 9, geometry word 1 bit 62). Its top's views are
built from the ECO's final layout by ``make views`` at release 1.1's commit,
in ``build/views/kamchatka_eco/``, and read back in fresh sessions as the
release's.
The files keep the names of the level, ``kamchatka``, since the module and its
ports are unchanged. The lane's views, the pins, the supply grid and its
sources, the clock and the scan ports are release 1.0's. The new registers
lengthen the top's scan chain 1 from 1,844 to 1,848 flops, so a pattern set of
release 1.0 must be regenerated. A detection block that keeps release 1.0's
end-of-frame rule must write geometry word 1 bit 62 as 0.


Release 2.0
-----------

Release 2.0 is a new base layout of the top. Its RTL holds ECO 1 and reads a
frame-store bank only where the bank's word is not already held
(Kamchatka-SC specification, section Frame store, Reads), which lowers the
power in the workload run; function, ports and rendering rate are release
1.1's. The lane is release 1.0's RTL and layout, rebuilt by ``make`` to the
same final DEF. The chip takes the top's views from ``build/views/kamchatka/``
as before.

It drops in for release 1.x. ``make drop-in`` compared its abstract and
final DEF (run 68) with release 1.1's and release 1.0's (run 62): the size, all
125 pins with their direction, use, layer and shapes, the die area and the
place and orientation of the eight SRAMs and four lanes are the same, with 0
differences. The supply grid and its sources are unchanged
(``make power-sources-check``).

The top's own flops were chained again by the flow, so all eight top chains
are balanced and a pattern set of release 1.x must be regenerated. The
frame store's G2 registers now load only after a read of their bank, so in a
scan capture with zeros loaded they keep their value rather than taking the
SRAM outputs.

The frame store relies on one property of the SRAM that the kit's datasheet
does not state: after an idle or write edge, ``A_DOUT`` does not change
sooner than the Liberty's clock-to-output arc (design review E5). A chip
that replaces the SRAM model must keep it.

Release 3.0
-----------

Release 3.0 is a new layout of both levels. Each lane register now takes a
clock edge only in the cycles in which it loads a pixel's value, and the
filter's registers hold still for pixels outside the sector (Kamchatka-SC
specification, section Lane registers), which lowers the lane's power in the
workload from 12.11 to 7.80 mW and the top's from 79.26 to 62.11 mW.
Function, ports, latency, rendering rate and the lane budget set are release
2.0's.

Both levels drop in for release 2.0. ``make drop-in`` compared run 78's
abstracts of both levels and the top's final DEF with release 2.0's (run 68):
the sizes, all 125 top pins and 243 lane pins with their direction, use,
layer and shapes, the die area and the place and orientation of the eight
SRAMs and four lanes are the same, with 0 differences. The supply grids are
unchanged.

The lane now holds 1,817 flops, ten more than before, so both levels' chains
were stitched again (section Test) and a pattern set of release 2.0 must be
regenerated. The lane's outputs are 0 while ``out_valid`` is low, as the
interface description now states, and after a scan session the detection
block configures the tables, gain and geometry again, as after power-up.

Release 4.0
-----------

Release 4.0 is a new layout of the top with release 3.0's lane. It adds the
memory test (section Memory test) with three pins on the south edge, west of
the clock and scan pins: ``bist_start``, ``bist_done`` and ``bist_fail[7:0]``.
A chip that ties ``bist_start`` low sees release 3.0's function, latency and
rendering rate, and ``bist_done`` and ``bist_fail`` stay low.

The top drops in for release 3.0 but for the new pins. ``make drop-in`` with
``DROP_IN_ADDED=bist_*`` compared the new abstracts of both levels and the
top's final DEF with release 3.0's (run 78): the ten memory test pins are
listed as added, and the sizes, all 125 pins of release 3.0 and the lane's 243
pins with their direction, use, layer and shapes, the die area and the place
and orientation of the eight SRAMs and four lanes are the same, with 0
differences. The lane's layout and views are release 3.0's bit for bit, and
the supply grids are unchanged.

The top holds the controller's 41 registers more, and each lockup latch now
takes the lane's scan output through a delay cell, so the top's chains were
stitched again (section Test) and a pattern set of release 3.0 must be
regenerated. The hand-off SDC now stand alone (section Hand-off views), so
the chip flow no longer writes the mean clock arrival in.

Release 5.0
-----------

Release 5.0 is a new layout of both levels with spare cells (section Spare
cells), and its function, ports, latency and rendering rate are release
4.0's. Both levels drop in for release 4.0: ``make drop-in`` compared the new
abstracts and the top's final DEF with release 4.0's (run 93), and the sizes,
all 135 top pins and the lane's 243 pins with their direction, use, layer and
shapes, the die area and the place and orientation of the eight SRAMs and
four lanes are the same, with 0 differences.

Both layouts are new, so the lane's views, the hand-off SDC's reference pins
(section Hand-off views) and the clock insertion (section Clock) are new too,
and the chip's tree and timing must take them. Each lockup latch now takes
the lane's scan output through two delay cells, and the chains were stitched
again, so a pattern set of release 4.0 must be regenerated. The lane's output
nets at the top are held to the lane budget's 50 fF by a capacitance limit on
the lane pins in the top's constraints.

Release 6.0
-----------

Release 6.0 is a new layout of both levels whose ``shift`` mode times
``scan_en`` (section Test), and its function, ports, latency and rendering
rate are release 5.0's. The capture now follows the last shift edge by one
shift period, not 10 ns, and ``scan_en`` must fall and rise at least 30 ns
before the edge that needs it, in the window that section Test gives at the
``clk`` pin; release 5.0's layout, timed so, missed hold from ``scan_en`` by
0.050 ns at the fast corner (run 121). Both levels drop in for release 5.0:
``make drop-in`` compared the new abstracts and the top's final DEF with
release 5.0's, rebuilt in run 121, and the sizes, all 135 top pins and the
lane's 243 pins with their direction, use, layer and shapes, the die area and
the place and orientation of the eight SRAMs and four lanes are the same,
with 0 differences.

Both layouts are new, so the lane's views, the hand-off SDC's reference pins
and the clock insertion (section Clock) are new too, and the chip's tree and
timing must take them. The lane budget has a ``scan_en`` entry in ``shift``
(-0.3 / 18.8 ns), and the hand-off ``shift`` SDC of both levels leave
``scan_en`` free. The lane's chains are release 5.0's, and the top's were
stitched again on the new placement, so a pattern set of release 5.0 must be
regenerated, and its capture must follow the new timing.
