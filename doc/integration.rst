Kamchatka-SC integration notes
==============================

Kamchatka-SC is delivered as the top level ``kamchatka`` with its layout, and
the hardened lane ``kamchatka_lane`` with its abstract and timing views, which
the top places four times. The ports, packets and registers are given in the
Kamchatka-SC interface description.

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

In scan shift ``scan_en`` and ``test_mode`` are both 1, at 25 MHz. Keep
``test_mode`` at 1 through capture, with ``scan_en`` at 0 and ``rst_n`` high. The
top has eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, of 1843 to 1845 flops.
Chain 2n + c starts with chain c of lane n and ends with the top's own flops.
The SRAMs have no BIST connection.

Physical views
--------------

=================  ====================================================
view               made by
=================  ====================================================
GDS                ``make kamchatka-final``, ``make kamchatka_lane-final``
LEF, lane          ``make lane-views``
Liberty, lane      ``make lane-views``, one file per corner
netlist, SPEF      the final stage of each level, after its ECO stage
SDC                ``constraints/kamchatka`` and ``constraints/kamchatka_lane``
=================  ====================================================

The top's supply pins are on TopMetal2, and its signals use Metal1 to Metal5.
The lane's supply pins are on Metal5 and its signals stay on Metal1 to Metal4.
At the workload's power each TopMetal2 entry point of the top's sign-off model
carries at most 1.75 mA. The most that a lane's Metal5 supply pin carries is
1.15 mA, beside a TopVia1 landing, which is a quarter of the kit's DC limit for
its 2.2 um width.
``clk``, ``rst_n`` and the scan pins are on the south edge of the top, the input
stream on the west edge and the output stream on the east edge, each at mid
height.

Clock
-----

Insertion delay is at most 4.6 ns to any flop. The SRAM clock pins are on an
early branch of the top's tree, and each lane's ``clk`` pin is reached ahead of
the top's flops by the lane's own insertion, so the flops of both levels line
up.

Lane budget
-----------

The lane is signed off alone under one budget set for all four of its placed
contexts, in ``constraints/kamchatka_lane/budget.sdc`` and the lane's sign-off
configuration. The Kamchatka-SC specification gives the set and how it was
derived. A top that places the lane again must keep each instance's boundary
inside that set, which ``make lane-budget`` checks from the flat layout, and
must serve each lane's ``clk`` pin ahead of its own flops by the lane's own
insertion in place. The record of the one revision, with each instance's worst
boundary slack before and after, is the run record Lane budget revision.
