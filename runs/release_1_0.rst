Release 1.0 (runs 49 to 55)
===========================

Release 1.0 adds the hand-off views of both levels (``make views``) and the
integration notes, on a layout rebuilt for two faults that the views' read-back
and a whole sign-off run found.

Dead buffers and the lane's placement (run 49)
----------------------------------------------

The first read-back of the lane's views found two drivers that the SPEF did
not annotate: two ``sg13g2_buf_1`` that synthesis had put on the RTL's
``scan_out`` tie-offs, left with no load once the chains were stitched (eight
more at the top). Scan stitching now removes a port's old net with every tie,
buffer and inverter that then drives nothing. Without those two buffers the
lane's timing-driven placement packed the intensity table's entries so that
global routing ended two gcell edges over by two tracks, about (330, 350) um;
the lane's placement now also spreads for routability (``placement_routability``
in its setup), and routes with no overflow. The lane's ECO stage finds nothing
to mend on it.

Run 49 was ``make signoff`` on the working tree of commit 38d82e4. The lane
passed its whole sign-off (``SIGNOFF PASS``, setup +0.735 ns, hold +0.058 ns);
the top failed two checks::

    FAIL  electrical   17 of 19 items passed, 112 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
            u_frame_store.gather_taps[43]$_DFF_P_/Q 308.5 fF (at most 300)
    FAIL  record       14 of 15 items passed, 0 s
            fail setup_slack_ns: 1.2933, recorded as 0.72122 (within 0.2)

Corner parasitics in the flow (runs 50 and 51)
----------------------------------------------

Sign-off times the slow corner with the extracted capacitance times 1.12 and
the fast corner times 0.88 (its note: the kit's extraction rules are nominal
only). The routed stages of the flow timed every corner with the nominal
extraction, so the ECO stage saw that load 12% lower, under its limit. The
route, ECO and final stages now read, for each scene, a copy of the stage's
SPEF whose capacitance unit is its corner's scale. A first version read it for
the scenes named by the corners alone, which left the ``shift`` scenes of the
ECO stage without wires: the lane's ECO then added 38 hold buffers and the
top's 2,061 for a false ``shift`` hold of -0.294 ns. That was seen in the ECO
reports before any sign-off run, and each scene now reads its corner's file.

On the same routed top the ECO stage then found the one capacitance
violation. It added 145 buffers, of which one mends the capacitance and 144
are hold buffers: the hold repair pads endpoints that it judges too narrow
for coupling and variation, although no scene was under the hold margin. The
ECO stage's own report gives only the total, and ``make eco-cells`` now counts
the added cells by cause from the routed and ECO netlists
(``build/kamchatka/reports/eco_cells.txt``, on the layout of run 53)::

    hold            144  (sg13g2_buf_1 144)
    capacitance       1  (sg13g2_buf_1 1)
    fill            846  (sg13g2_fill_1 53, sg13g2_fill_2 46, sg13g2_fill_4 29, sg13g2_fill_8 718)
    cells added, fill aside: 145

The ECO report's figures::

    routed database, before the ECO
      violations: slew 0, capacitance 1, fanout 0
    found: 1 capacitance violations
    after the ECO, extracted again
      violations: slew 0, capacitance 0, fanout 0
    left: nothing below the targets

The top's setup slack moved from +0.721 ns (run 46) to +1.293 ns: its worst
path, the reset's recovery into the sequencer, came out shorter in the new
layout. Runs 50 (lane) and 51 (top) were whole sign-off runs with
``--record`` on commit 814190d, which wrote the new figures into
``runs/signoff.csv``. Run 51 started while run 50 was still writing the lane's
report, and its LVS check found no signed-off lane to rely on::

    ERROR lvs          11 of 12 items passed, 865 s
            error inside/kamchatka_lane: nothing shows that this macro is
            clean: give its SPICE as netlist, or give its gds and sign that
            off first

It also counted the lanes with no power of their own (99.4 mW for the top),
and the levels check found no run that had judged the lane's GDS. With the
lane's report in place, run 52 ran the power and levels checks again with
``--record``: both pass, and the top's power is 148.2 mW. Run 51 stands for its
other figures, and the top's LVS and levels rest on run 53.

Release runs (runs 53 to 55)
----------------------------

Run 53 was ``make signoff`` on a clean checkout of commit ef2fc79, the
release commit, in 57.4 minutes at four threads. It rebuilt both levels from
the RTL to the same DEF files as runs 50 and 51, passed every own script with
its failing case (floorplan and scan targets, the ECO miss, flat timing at
three corners, the lane budget in four contexts, the scan and reset benches,
the supply sources, the DC current check), and ended in sign-off's verdict at
both levels::

    SIGNOFF PASS kamchatka_lane: 29 passed; not applicable: frozen, macros,
    rebuilt, levels, faults
    SIGNOFF PASS kamchatka: 31 passed; not applicable: frozen, rebuilt, faults

It then built the hand-off views of both levels and read them back: every
session clean, six unloaded lane outputs in the top listed, and both damaged
copies and the pin table case stopping as they must.

========================  ===============  ===============
figure (run 53)           lane             top
========================  ===============  ===============
setup / hold, sign-off    +0.735 / +0.058  +1.294 / +0.106
power at the workload     12.2 mW          148.2 mW
static IR drop            0.058%           0.258%
worst DC current ratio    0.082            0.260
flat setup / hold         \-               +0.686 / +0.089
clock insertion, slow     0.959 to 1.223   2.616 to 3.522
========================  ===============  ===============

Slacks and insertion are in ns; the lane's insertion is its own tree, the top's
from its ``clk`` pin to every flop of both levels.

``signoff run --release`` then ran every check and every release bar on the
layout of run 53, the lane (run 54, 9.3 minutes) and the top (run 55, 16.0
minutes) side by side, the lane's in a copy of the checkout of run 53 so that
neither run emptied the other's reports::

    SIGNOFF PASS kamchatka_lane: 29 passed; not applicable: frozen, macros,
    rebuilt, levels, faults
    SIGNOFF PASS kamchatka: 31 passed; not applicable: frozen, rebuilt, faults

No bar failed. Sign-off notes at both levels that the kit's extra DRC rules
were not run on a release of over 10,000 cells, and that density was not
checked; neither level carries fill.
