Kamchatka-SC release notes
==========================

A release of Kamchatka-SC is a commit from which ``make signoff`` on a clean
checkout rebuilds the lane ``kamchatka_lane`` and the top ``kamchatka`` and
ends in ``SIGNOFF PASS`` at both levels, followed by release runs that pass
sign-off's release bars on that layout. Every release rebuilds from its own
commit. Each figure below names the run that made it, and the run table gives
the commit of each run.

Release 6.0
-----------

Release 6.0 is commit f759b96, signed off by run 131 with the release
runs 132 and 133. Its ``shift`` mode times ``scan_en`` at both levels, with
only ``test_mode`` held, so each change of the scan enable through its tree
to every scan flop and clock gate is timed at the shift period, at setup and
hold and at both corners; release 5.0 held it in both modes, and its layout
timed so missed hold from ``scan_en`` by 0.050 ns at the fast corner (run
121). The capture follows the last shift edge by one shift period, and the
integration notes give the window in which ``scan_en`` may change
(specification, section Modes; design review T1 to T5). ``make
scan-enable-final`` and flat timing fail on any scan enable pin without a
timed path, and CI runs the check with its case on the lane's placement. The
flow repairs the enable's tree as a timed net (4.70 ns at the top against
11.04 ns), the ECO holds the output ports too to a margin for flat timing's
reference, the top's tree is built from buffers and inverters, and the lanes'
``clk`` pins are held to 3.2 ns. Both levels were laid out again; the RTL,
outlines, pins and macro places are release 5.0's, as ``make drop-in`` shows.
The tree came out a level deeper, so flat insertion is 2.798 to 3.812 ns
against 2.537 to 3.494 ns. The run record Scan enable timing gives the
figures before and after, and the README the release's targets and results.

Release 5.0
-----------

Release 5.0 is commit 57e0590, signed off by run 116 with the release
runs 117 and 118. Both levels were laid out again with groups of spare cells
for a logic fix in the metal and via layers alone: 15 groups in the lane and
90 at the top, each of an inverter, NAND2, NOR2, AOI21, OAI21, MUX2, XOR2, an
X8 buffer and a scan flop held at 0 by tie cells, placed and fixed before the
logic (specification, section Spare cells). ``make spare-checks`` measures
every logic cell's distance to the nearest spare of each kind against the
reach (at most 168.8 um of 200 um in the lane, 236.0 um of 300 um at the
top), and ``make base-layer-compare`` compares two GDS of a level on the
kit's layers up to and including the contact. The RTL, the lane's outline,
pins and budget set, and the top's outline, pins and macro places are
release 4.0's, as ``make drop-in`` shows. The lane's tree and routing stages
now mend only missed hold endpoints, with margins derived from the lane's own
layout, and the top's port buffers and lane output loads are held. Flat clock
insertion is 2.537 to 3.494 ns against 4.053 ns in release 4.0, and the
memory test's power with idle lanes counted at their idle power is given. The
run record Spare cells gives the figures before and after, and the README
the release's targets and results.

Release 4.0
-----------

Release 4.0 is commit a766717, signed off by run 93 with the release
runs 94 and 95. The top tests its eight SRAMs itself: ``bist_start`` runs
March C- on a solid and a checkerboard background through a multiplexer in
front of each SRAM's functional pins, and after 20,490 cycles ``bist_done``
rises with one fail bit per SRAM on ``bist_fail`` (specification, section
Memory test; design review M1 to M10). A start halts the block until the next
reset. The three pins are on the south edge; all other pins, the outline and
the places of the SRAMs and lanes are release 3.0's, and the lane's layout and
views are release 3.0's bit for bit, as ``make drop-in`` and a rebuild of the
lane show. The top's clock tree and routing stages now mend hold only at the
endpoints under their margins, which the specification derives (395 and 259
hold cells against 514 and 549), each lockup latch takes the lane's scan
output through a delay cell, and the hand-off SDC stand alone, with each port
budget's reference written in. The top draws 63.17 mW in the workload with
the test idle, against 62.11 mW. The run record Memory test gives the figures
before and after, and the README the release's targets and results.

Release 3.0
-----------

Release 3.0 is commit 03a8747, signed off by run 78 with the release runs 79
and 80. Each lane register takes a clock edge only in the cycles in which it
loads a pixel's value, and the filter's registers hold still for pixels
outside the sector (specification, section Lane registers; design review L1
to L8). The lane draws 7.80 mW in the workload run against 12.11 mW, and the
top 62.11 mW against 79.26 mW, both under their new sign-off goals of 9.5 and
70 mW. Function, ports, latency, rendering rate, the lane budget set, both
outlines, the pins and the places of the SRAMs and lanes are release 2.0's,
as ``make drop-in`` shows for both levels. Both levels were laid out again:
the lane's outline is now fixed in its floorplan, and the top's flow repairs
the trees of constant ports, places each tie beside its load, starts its clock
tree behind 0.9 ns of trunk delay and mends hold in its ECO stage only where
it is missed, to a target set from the requirement and the measured
difference between the flow and flat timing (0 hold cells against 928). The
lane has a self-checking bench of its own with seven broken copies. The run
record Lane power recovery gives the figures before and after, and the README
the release's targets and results.

Release 2.0
-----------

Release 2.0 is commit 74b84da, signed off by run 68 with the release runs 70
and 71. Its RTL and testbench hold ECO 1 (the testbench is the locked one of
release 1.1, with all twelve runs), and the frame store keeps a read tag for
each bank, so that a bank is read only on a clear tag or another address and
each G2 register loads only after a read of its bank (specification, section
Frame store, Reads). Function, ports, rendering rate, outline, pins and the
places of the SRAMs and lanes are release 1.1's. The lanes are release 1.0's
RTL and layout, which ``make`` rebuilds to the same final DEF, and the top is
laid out again by the flow. ECO 1's patches, script and sign-off configuration
are retired from main.

In the workload run the frame store reads 0.248 bank words a cycle against
7.571 (``make bank-reads`` in run 68, ``make bank-reads-1.1`` in run 69), and
sign-off's power of the top falls from 148.2 mW (run 62) to 79.3 mW (run 68),
of which 66.9 mW is saved in the SRAMs. The run record Power recovery gives the
power by group, the reads, timing, cells, area and clock insertion before and
after, the three layouts that the release took and what is left.

``make signoff`` on a clean checkout of 74b84da (run 68) ran the frame store's
bench with its broken copies, the bank-read count, both levels' flows, the
lane budget, flat timing, and the scan, reset and DC current checks with their
failing cases and the drop-in check's case. It ended in ``SIGNOFF PASS`` for
the lane and the top, and built and read back every hand-off view. ``make
drop-in`` then compared that layout with release 1.1's and 1.0's and found no
difference. Runs 70 and 71 passed sign-off's release bars on the lane and the
top.

Targets and results
~~~~~~~~~~~~~~~~~~~

==================================  ======================  ====================  =====  ====================  =====
target                              limit                   release 1.1           run    release 2.0           run
==================================  ======================  ====================  =====  ====================  =====
rendering rate, pixels/kcycle       at least 944            995                   62     995                   68
top power, workload                 at most 95 mW [1]_      148.2 mW              62     79.3 mW               68
frame-store reads per cycle         none                    7.571                 69     0.248                 68
flat setup slack, slow, 5% OCV      at least 0              +0.686 ns             62     +0.661 ns             68
flat hold slack                     at least 0              +0.089 ns             62     +0.097 ns             68
clock insertion to any flop         4.6 ns                  3.522 ns              62     3.486 ns              68
SRAM clock advance, slow / fast     at least 0.8 / 0.3 ns   1.083 / 0.407 ns      62     1.087 / 0.410 ns      68
top setup / hold, sign-off          at least 0              +1.294 / +0.106 ns    62     +0.789 / +0.126 ns    68
top static IR drop                  2.0%                    0.258%                62     0.250%                68
top DC current, worst ratio         at most 1               0.260                 62     0.207                 68
top DRC and LVS                     clean                   clean                 62     clean                 68
top whole sign-off                  SIGNOFF PASS            SIGNOFF PASS          62     SIGNOFF PASS          68
top release bars                    pass                    pass                  63     pass                  71
drop-in: pins, size, macro places   as release 1.1          n/a                   n/a    same                  68
lane setup / hold, sign-off         at least 0              +0.735 / +0.058 ns    53     +0.735 / +0.058 ns    68
lane clock insertion, own tree      1.4 ns                  0.959 to 1.223 ns     53     same layout           68
lane DRC and LVS                    clean                   clean                 53     clean                 68
lane static IR drop                 1.0%                    0.058%                53     0.059%                68
lane DC current, worst ratio        at most 1               0.082                 53     0.081                 68
lane whole sign-off                 SIGNOFF PASS            SIGNOFF PASS          62     SIGNOFF PASS          68
lane release bars                   pass                    pass                  54     pass                  70
lane outline at RTL freeze          385,000 um2             382,214 um2           53     382,214 um2           68
lane budget in all four contexts    holds                   holds                 62     holds                 68
lane budget, revised once           once                    revised once          35     revised once          35
lane utilization                    62%                     62.2%                 53     62.2%                 68
channels between lanes              30 um                   18.9 to 22.7 um       35     18.9 to 22.7 um       35
outlines                            2:1, 1.4:1              1.99:1, 1.40:1        35     1.99:1, 1.40:1        35
scan shift, every chain             passes                  passes                62     passes                68
four-state reset                    no unknown              passes                62     passes                68
frame store bench and cases         passes, cases fail      n/a                   n/a    passes, 6 fail        68
hand-off views read back            clean                   clean                 62     clean                 68
lane cells                          17,000 planned          12,226                1      12,226                68
top cells of its own                15,000 planned          22,081                53     22,340                68
==================================  ======================  ====================  =====  ====================  =====

.. [1] The goal of release 2.0 in the top's sign-off configuration at its
   commit. The locked limits state no power limit.

Release 1.1's top is release 1.0's layout with ECO 1, so its figures are those
of run 62 (the ECO's top) or, where that run did not make them, of release
1.0's run 53 or earlier. The frame-store reads of release 1.1 are counted on
its RTL from its commit (``make bank-reads-1.1``). The lane of release 2.0 is
release 1.0's layout, signed off again in run 68. Cell counts are those of
synthesis, buffers and ties included. The top's power counts each lane with
the power of its own run. The DC current ratios are against the kit's limits
for 105 C, the only ones that it gives.

RTL changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

RTL freeze was declared at commit d40523a. The RTL changed again for release
2.0, each time with its reason in the commit.

=======  ==================================================  ===============================
commit   change                                              reason
=======  ==================================================  ===============================
e67f07c  ECO 1's patch folded into the base RTL              the ECO's files retired
356fdf1  a bank read only on a tag miss                      the power report of release 1.1
6271702  G2 words as plain registers, ``A_REN`` restored     run 64's sign-off
=======  ==================================================  ===============================

Closed
~~~~~~

* The specification and interface change with its fresh review (design
  review E5 to E7) before the RTL.
* ECO 1 folded into the RTL, testbench, design descriptions and bench list,
  and its machinery retired.
* The frame store's read tags and held G2 words, and the frame store's own
  bench with six broken copies.
* The bank-read counts before and after, and the power goal met in sign-off.
* A new layout of the top with the same outline, pins and macro places,
  checked by ``make drop-in`` against releases 1.1 and 1.0, with the top's
  scan chains balanced again.
* The lane budget, flat timing, scan, reset and DC current checks and both
  levels' sign-off on a clean checkout, and the release bars at both levels.

Release 1.1
-----------

Release 1.1 is commit 53687c2, signed off by run 62 with the release run 63.
It adds the frame-end flag of the line header (bit 9) and the geometry field
``end_on_flag`` (word 1 bit 62). With ``end_on_flag`` set a frame is complete
at the end of the first flagged line, and with it clear every stream behaves as
in release 1.0. The change is a functional ECO on release 1.0's final top,
under the specification's ECO rules, and the lane is release 1.0's.

The RTL, testbench and layout scripts of release 1.0 are unchanged in this
commit, and ``make signoff`` still rebuilds its database. The RTL and testbench
changes are the patches in ``eco/``, which ``make eco-sources`` applies to a
copy. The layout change is ``flow/kamchatka_eco/frame_end.tcl`` on the
release's final database, with its own sign-off configuration
``signoff/kamchatka_eco.toml`` (the top's locked limits, a frozen table and its
own goals).

``make signoff`` on a clean checkout of 53687c2 (run 62) rebuilt the lane,
release 1.0's top and the ECO's top, passed the project's own scripts on both
tops, ended in ``SIGNOFF PASS`` for all three configurations, and built every
hand-off view, the ECO's top's in ``build/views/kamchatka_eco``. Run 63 passed
sign-off's release bars on the ECO's configuration. No figure of release 1.0
changed. The run record ECO 1 gives the cells, nets, timing and sign-off
figures of the ECO. The README and run records that describe the release were
committed after 53687c2 and change no file that a build reads.

ECO 1's top
~~~~~~~~~~~

The lane is release 1.0's, with the figures under Release 2.0.

================================  ===============  ====================  ========
target                            limit            measured              run
================================  ===============  ====================  ========
start cells moved                 0                0                     62
cells added                       at most 117      9                     62
cells removed or resized          none asked       0, 0                  62
nets routed again                 none asked       48                    62
top setup / hold, sign-off        at least 0       +1.294 / +0.106 ns    62
flat setup slack, slow            at least 0       +0.686 ns             62
flat hold slack                   at least 0       +0.089 ns             62
clock insertion to any flop       4.6 ns           3.522 ns              62
top static IR drop                2.0%             0.258%                62
top DC current, worst ratio       at most 1        0.260                 62
top power, workload               none             148.2 mW              62
rendering rate, pixels/kcycle     at least 944     995                   62
equiv with the resynthesis        passes           passes                62
rtl with the patched RTL          passes           passes                62
lane budget in all four contexts  holds            holds                 62
scan shift, every chain           passes           passes                62
four-state reset                  no unknown       passes                62
whole sign-off                    SIGNOFF PASS     SIGNOFF PASS          62
release bars                      pass             pass                  63
================================  ===============  ====================  ========

The ceiling on added cells is the difference between the patched RTL's
resynthesis and release 1.0's synthesis (22,210 against 22,093 cells). The
flat worst paths are those of ``make flat-timing``'s slow and fast reports of
the ECO's top, in ``build/kamchatka_eco/reports/``. Flat hold was +0.089 ns, on
the scan data input of ``u_frame_store.g1_weight_lateral[13]`` (run 62).

Closed
~~~~~~

* The change's specification and interface description, and its review
  (design review E1 to E4).
* The RTL and testbench patches.
* The ECO on the final layout with nine cells and no start cell moved.
* The ECO's sign-off configuration with its frozen table and goals.
* Its bench runs on the patched RTL and on the ECO's netlists with coverage
  and mutants.
* Flat timing, the lane budget, and the scan, reset and DC current checks on
  the ECO's top, and its hand-off views.
* ``make flat-timing`` reports the worst path of each scene, and ``make
  eco-cells`` counts the cells of each ECO stage by cause.

Open at release
~~~~~~~~~~~~~~~

These items applied to ECO 1's files, which are retired from main because the
base RTL now holds the change.

* ECO 1 changed the base layers, since release 1.0 has no spare cells. It
  placed nine cells in sites that fill had held, added 19 new fill cells and
  changed the wires of 48 nets (run 62). Its four new flops lengthened the
  top's scan chain 1 to 1,848 flops, where release 2.0's chains hold 1,846 to
  1,847.
* ``flow/kamchatka_eco/frame_end.tcl`` repeats about 14 lines of the ECO
  stage's figure and miss reporting in ``flow/lib/eco.tcl``, which release 1.0
  builds with and which therefore stays as it is. It also counts fill in two
  loops of the same shape.
* In the bench runs of ECO 1, a held flagged frame-start line with data beats
  is seen held and then cut by a reset, but its completion is not observed. A
  reset between the flag and the swap is tested only while a frame renders
  (verification notes). The mutant survivor of the ECO's run is release 1.0's
  ``u_stream_in.u_lane_config.cfg_valid``.

Release 1.0
-----------

Release 1.0 is commit ef2fc79, signed off by run 53 with the release runs 54
and 55. ``make signoff`` on a clean checkout of that commit (run 53) rebuilt
both levels to GDS, passed the project's own flat timing, lane budget, scan
and reset, and DC current scripts with their failing cases, and ended in
``SIGNOFF PASS`` for the lane and for the top. It built every hand-off view
with ``make views``, read back in fresh sessions. Sign-off's release bars pass
at both levels on that layout (runs 54 and 55). A later commit changes no
figure of this release without a new run and a new release here.

In the table under Release 2.0, the figures of the release 1.1 column that
name run 53 or an earlier run are release 1.0's. The run record Release 1.0
describes this release's pass, and the run records ECO stage and flat hold, DC
current of the supply grids, Reset of a configuration word and Release runs
describe the pass before. The run record Lane budget revision gives each lane
instance's worst boundary slack before and after the revision.

Closed
~~~~~~

* The specification, the interface description, the review table, the
  verification notes and the integration notes with their pin, supply, clock,
  power, test, reset and budget tables.
* The RTL of both levels at full size.
* The self-checking testbench with its reference model, whose twelve runs pass
  in sign-off's bench check with coverage and mutants at both levels.
* The constraints of both levels by mode.
* The lane budget, revised once from the worst of its placed contexts and
  checked against them by ``make lane-budget``.
* Both levels placed, clocked, routed, mended by a scripted ECO stage on the
  routed database and streamed to GDS on their designed floorplans, each with
  a whole sign-off run and a release run that pass.
* The lane's outline at RTL freeze, held by its locked goal.
* Flat timing across the hierarchy in both modes at all three corners.
* The DC current check of both grids.
* The scan shift, capture and four-state benches, and the outcome of a reset
  that cuts a configuration word.
* Every hand-off view of both levels from ``make views``, read back in fresh
  sessions, with damaged copies that show the read-back stopping.
* ``signoff/pending`` is empty and absent.

Open at release
~~~~~~~~~~~~~~~

Items that still apply to main are in the README's open list with release
2.0's figures. The items below give release 1.0's.

* The DC current check applies the kit's limits for 105 C, the only ones that
  it gives, where the specification asks for 125 C. The worst ratio was 0.260
  at the top and 0.082 in the lane (run 53). In the lane's own sign-off model
  its Metal5 pins carry no current, so their load comes only from the top's
  model, which draws each lane's current at its pin shapes.
* The rtl check was not a full proof. 88 of release 1.0's 25,811 compare points
  rested on random runs in run 53.
* Release 1.0's second mutant survivor in the top's control logic,
  ``u_cordic.sum_valid``, is not among run 68's survivors (verification notes,
  section Coverage and mutants).
* The ECO stage added 145 cells to mend hold at a target of 0.03 ns.
* In the release runs 54 and 55 sign-off notes that the kit's extra rules were
  not run, on a release of over 10,000 cells, and that density was not
  checked. The whole run 53 carries no such note.
* The router's warning of run 46 that switching neighbours could move the
  buffered ``test_mode`` net by 0.81 of the supply does not appear in the logs
  of run 53's layout. No noise analysis was run.
