Scan enable timing
==================

Release 5.0 held ``scan_en`` by case analysis in both modes, at 0 in
``func`` and at 1 in ``shift``, at the top and in the lane. No mode therefore
timed the port's tree to the SCE pins of the scan flops and clock gates, and
the capture that the integration notes prescribed was unchecked. Release 6.0
leaves ``scan_en`` free in ``shift`` at both levels, so that the shift mode
times the whole scan session at 40 ns, and the capture now follows the last
shift edge by one shift period (specification, section Modes). The RTL,
outlines, pins and macro places are release 5.0's.

Release 5.0 timed with the enable free
--------------------------------------

Release 5.0 was built again from 2f4822f at four threads (run 121). Its flat
timing equals run 116's (+0.753 / +0.054 ns, insertion 2.537 to 3.494 ns), so
the layout is release 5.0's. Timed with ``scan_en`` free in ``shift`` and
nothing else changed, ``make scan-enable-final`` and flat timing read::

    kamchatka       shift_slow  7691 pins  delay 0.255 to 11.04 ns  setup 17.74   hold  0.048
    kamchatka       shift_fast  7691 pins  delay 0.097 to 3.878 ns  setup 25.46   hold -0.047
    kamchatka_lane  shift_slow  1906 pins  delay 0.439 to 7.362 ns  setup 29.57   hold  1.099
    flat            shift_fast  hold -0.050  scan_en -> u_lane_feed.gen_launch[3].weight_range[31]$_DFF_P_

The enable's tree, repaired only for slew with its case lifted, took up to
11 ns at the slow corner, more than the 6.0 ns that a capture at 10 ns would
leave after the 4.0 ns input delay of ``func``, and a change of ``scan_en`` at
the clock edge broke hold at the fast corner by 0.050 ns flat. The capture is
therefore timed at the shift period, where the tree has 30 ns, and the flow
repairs the net in the shift scenes as any other. Sign-off's clock check with
``scan_en`` free passes on this layout: every register is then a port
register in ``shift``, and they lie within 0.247 ns of the mean against the
1.2 ns allowed.

In the lane contexts of this layout the enable arrives at the lane pins at
17.885 ns at the latest (slow) and 1.894 ns at the earliest (fast), counted
from the mean clock arrival.

The check
---------

``flow/lib/check_scan_enable.tcl`` times a stage in every scene and fails
unless a timed path from ``scan_en`` reaches every SCE pin but the spares', at
setup and hold, in each scene of the modes that the level names. On the
case ``tests/cases/scan_enable_held``, which holds the enable in ``shift`` as
release 5.0 did, it stops with::

    scan enable timing: 1906 of 1906 scan enable pins have no timed setup path from scan_en in shift_slow; ...

CI runs both on the lane's placement, and ``make signoff`` runs the check on
both final layouts; flat timing adds the same table across both levels and
fails on an untimed pin.

Layouts
-------

The first build with the new constraints (run 122) stopped in flat timing:
of the 15,315 paths from the enable on the flat top the timer could not read
the points of 1,024, naming them objects without properties. The check now
takes each path's arrival from the path end and the port's arrival, which is
the same on every path of a scene, from the first path whose points it can
read.

On the second (run 123) the lane met setup by 0.633 ns in the flow (0.396 ns
in release 5.0) with 1,243 buffers (1,624). At the top the tree builder took
buffers alone for the first time, and the registers came about 0.35 ns later
than on release 5.0's placement (3.134 to 3.668 ns after the tree, against
2.767 to 3.392 ns), though the tree's depth was the same. The lane budget
failed in its contexts::

    scan_en    delay_max     14.224    14.901  fails

Its first ``scan_en`` maximum, 13.5 ns, came from contexts measured on a
layout that the build had redone with the new constraints before the flow's
own changes were in, not on release 5.0's. The entry now follows the
revision's rule from the worst of runs 121 and 123: 17.885 ns plus 0.9 ns at
the maximum (18.8 ns), and at the minimum the first loads 0.55 ns ahead of
run 123's 1.110 ns behind the driver's 0.242 ns, which gives -0.3 ns with
the rounding (the first figure, -0.1 ns, had left the driver out; design
review T2).

Run 124 gives the top's tree buffers and inverters both, as the library
offers them, since sign-off's bound on the port registers holds with either
(runs 121 and 123). The builder then chose the deeper of its two trees (12 to
15 levels): flat insertion is 2.798 to 3.812 ns at the slow corner. Flat hold
failed at one output in ``shift``::

    shift_fast   hold     -0.008  u_output_merge.u_fifo.m_axis_tdata[16]$_DFFE_PP0P_ -> m_axis_tdata[16]

The flow read 0.051 ns there. Flat timing counts the port delays from the
register nearest the mean of every flop, lanes included, and the flow from
one among the top's flops, and on this layout that reads 0.058 ns less hold
flat at the outputs and 0.027 to 0.028 ns less at the inputs. The outputs drive 20 fF in
``shift`` against 50 fF on ``m_axis`` in ``func``, so their hold is lowest
there. The ECO now holds each port group to its own margin in the mode that
times it: 0.04 ns more at the inputs and 0.07 ns more at the outputs (run
125), which added ten hold buffers at outputs. The layout, the tree and the
routing of run 124 stay.

Sign-off
--------

The first clean ``make signoff`` (run 126, 742f217) rebuilt the layouts of
runs 124 and 125 exactly (the same final DEF) and passed every script before
sign-off, but the lane's sign-off failed its record check, which holds the
main figures to ``runs/signoff.csv``::

    exceptions 3, recorded as 4 (within 0.02)
    timed_endpoints 9458, recorded as 7552 (within 151)

The case analysis on ``scan_en`` in ``shift`` is gone and its SCE pins are
timed, so both figures move by design. Whole runs with ``--record`` on the
same layouts passed at both levels (runs 127 and 128, the top with 42,545
endpoints against 34,854), and the clean run on the recorded commit, f759b96
(run 131), passed both sign-offs and every script. The memory test's power
was measured on run 126's layout (run 129), and two builds of release 6.0's
layouts have the same base layers (run 130).

Figures
-------

====================================  ======================  ======================
figure                                release 5.0 (run 121)   release 6.0 (run 131)
====================================  ======================  ======================
scan enable pins timed, top / lane    none / none             7,691 / 1,906
scan enable tree, top, slow           0.255 to 11.04 ns       0.266 to 4.696 ns
  (untimed in release 5.0)
scan enable tree, lane, slow          0.439 to 7.362 ns       0.752 to 2.972 ns
scan enable hold, flat, shift fast    -0.050 ns               +0.109 ns
lane pins, scan enable, latest        17.885 ns               12.226 ns
  and earliest context                1.894 ns                0.368 ns
flat setup / hold                     +0.753 / +0.054 ns      +0.921 / +0.025 ns
clock insertion, flat, slow           2.537 to 3.494 ns       2.798 to 3.812 ns
top setup / hold, sign-off            +1.341 / +0.085 ns      +0.907 / +0.059 ns
  (release 5.0: run 116)
lane setup / hold, sign-off           +0.424 / +0.083 ns      +0.423 / +0.099 ns
power, lane / top (run 116)           7.88 / 61.96 mW         7.87 / 61.90 mW
hold cells, top, tree / routing /     332 / 320 / 0           358 / 182 / 10
ECO (run 116)
timed endpoints, lane / top           7,552 / 34,854          9,458 / 42,545
====================================  ======================  ======================

Not done or not checked
-----------------------

The release 5.0 figures with the enable free were taken with the new
constraints on the rebuilt release 5.0 layout, outside ``make``, and sign-off
ran only its clock check there. The deeper tree misses the 3.577 ns that
release 5.0 set against release 3.0's insertion; no setting was tried for it,
since the skew bound moves the builder's choice either way (run record Spare
cells). The lane budget's ``scan_en`` minimum lies 0.447 ns ahead of run
131's earliest context, within the 0.55 ns that its rule gives for the
derivation. The timing models stay ``func`` models without ``scan_en`` arcs
(design review T5).
