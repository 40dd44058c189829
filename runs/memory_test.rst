Memory test
===========

Release 4.0 adds a memory test of the eight SRAMs (Kamchatka-SC
specification, section Memory test): the controller ``kamchatka_memory_test``
runs March C- on a solid and a checkerboard background through a multiplexer
in front of each SRAM's functional pins, compares every test read at the G2
registers, and gives one sticky fail bit per SRAM on ``bist_fail`` with
``bist_done`` after 20,490 cycles. The lane is unchanged. The runs are 81 to
92 of the run table.

Controller and multiplexer
--------------------------

Synthesis of the top (run 81) gave 24,790 cells, 7,585 of them registers, and
4,136,987 um2 with the macros, against 22,324 cells, 7,545 registers and
4,114,471 um2 for release 3.0: 2,466 cells and 22,516 um2 more, under the
ceiling of 30,000 cells. The controller holds 41 registers and one clock
gate. Most of the added cells are the eight multiplexers of 76 inputs and the
eight 64-bit compares, which synthesis merges with the logic around them, so
their share is not counted apart.

The controller's registers sit in a fence where the column gap crosses the
back channel, 50.2 x 102.3 um (41 registers, 2,571 um2 at half density), and
the detail picture ``doc/pictures/top_memory_test.png`` shows it. The bank
bands still find G1 behind the multiplexer's gates, 140 registers each as in
release 3.0.

The multiplexer and the controller's broadcast sit on the SRAM input paths.
Flat timing (``make flat-timing``, which now reports the SRAM pins) on release
3.0's layout and on run 87's:

==================================  ===============  ===============
SRAM pins, flat                     release 3.0      release 4.0
==================================  ===============  ===============
inputs, setup at slow               +6.595 ns        +1.728 ns
inputs, hold at fast                +0.162 ns        +0.224 ns
outputs into G2, setup at slow      +2.490 ns        +2.709 ns
outputs into G2, hold at fast       +1.726 ns        +1.746 ns
SRAM clock advance, slow / fast     1.015 / 0.378    1.098 / 0.400
==================================  ===============  ===============

The worst input path now starts at the controller's element register, whose
clock comes through the controller's clock gate at 4.053 ns, and runs
through the background's data decode and its fanout of 256 multiplexer inputs
per polarity to ``u_sram_2``'s ``A_DIN[35]``, whose clock the early branch
delivers at 1.908 ns::

    4.053  u_memory_test.element[1]$_DFFE_PP0P_/CLK
    6.964  _17848_/X (sg13g2_xor2_1)           1.435 ns into the broadcast
   10.628  u_frame_store.u_sram_2.u_macro/A_DIN[35]
   12.356  data required time (A_CLK 11.908, uncertainty -0.300, setup +0.748)
    1.728  slack (MET)

The multiplexer therefore closes against the SRAM clock advance with 1.73 ns
to spare, and the frame store's own input paths keep their slack.

Layouts
-------

The first layout (run 82) routed, but its tree came out 0.5 ns later than
release 3.0's (latency 2.47 to 2.62 ns against 2.08 to 2.25 ns at the tree
stage, a deeper tree of larger buffers that the tree builder chose), its tree
and routing stages padded 607 and 549 hold endpoints, and the lane budget
failed in lane 0's context: ``out_*`` loads of 50.6 fF against 50 fF, and a
``scan_out`` maximum of 7.697 ns against 7.657 ns, both on paths lengthened by
hold padding. The tree and routing stages then took the derived margins and
the repair of missed endpoints alone (runs 83 and 84, record Hold margins of
the top's stages).

Run 84's first global route came out one track over at the mouth of the column
gap in the north pin channel, and run 85, with cells kept out of the mouths,
one track over inside the channel after the repair at global route, both with
every track free. The memory test adds about 200 gates to each bank's part of
the pin channels, where release 3.0 ran within one track of overflow, so
Metal3 and Metal5 now keep back 0.05 of their tracks in place of 0.1. Run 86
routed with no overflow, and its tree and routing stages inserted 234 and 285
hold buffers.

Without the padding, run 86's lockup latches met hold only just, and lane 0's
context read a ``scan_out`` minimum of -0.161 ns against the budget's -0.113
ns, so the lane's sign-off no longer covered its context. Each lockup latch
now takes the lane's scan output through a delay cell (about 0.6 ns at slow),
and run 87 meets the budget in all four contexts in both modes::

    scan_out*  delay_max      7.657     6.749  holds     (func, slow)
    scan_out*  delay_min     -0.113     0.256  holds
    out_*      load_max      50.000    37.637  holds
    scan_out*  delay_min     -0.049     0.140  holds     (func, fast)

Run 87's tree builder again chose the deeper tree (latency 2.67 to 2.79 ns at
the tree stage), and its stages inserted 395, 259 and 0 hold buffers. Flat
timing puts the insertion to the flops of both levels at 3.045 to 4.053 ns at
the slow corner and 1.298 to 1.671 ns at the fast corner, under 4.6 ns, the
latest at the controller's registers behind their clock gate.

==================================  ====================  ====================
figure                              release 3.0 (run 78)  release 4.0 (run 87)
==================================  ====================  ====================
synthesis cells of the top          22,324                24,790
cells of the final top              33,145                35,274
cell area of the final top          729,607 um2           see run 91
hold cells, tree / routing / ECO    514 / 549 / 0         395 / 259 / 0
flow setup / hold, final            +0.851 / +0.066 ns    +1.124 / +0.056 ns
flat setup, slow                    +0.875 ns             +0.875 ns
flat hold, fast                     +0.066 ns             +0.032 ns
clock insertion, slow, flat         2.594 to 3.477 ns     3.045 to 4.053 ns
SRAM clock advance, slow / fast     1.015 / 0.378 ns      1.098 / 0.400 ns
scan chains, top                    1,851 to 1,852        1,856 to 1,857
drop-in against release 3.0         none                  10 pins added
==================================  ====================  ====================

``make drop-in`` against release 3.0's abstracts and final DEF, with
``DROP_IN_ADDED=bist_*``, lists the ten memory test pins as added and finds
125 top pins, 243 lane pins and 12 macro places with 0 differences; without
the patterns it counts the ten pins. The lane, built again from a clean
clone with release 4.0's scripts (run 88), is release 3.0's bit for bit:
final DEF, netlist, abstract and the three Liberty views.

Power and IR drop
-----------------

Sign-off's power analysis on the activity of one fault-free test from reset
(``signoff run signoff/kamchatka.toml --only power,ir -D
activity=memory_power``, run 90) read 120.65 mW for the top over the run's
205.1 us, 101.35 mW of it in the macros, and a static IR drop of 0.2335%
(2.80 mV) against the top's share of 2.0%. The macros' figure counts each
lane with the 7.8 mW of its own workload run, 31.2 mW in all, although the
lanes see no pixel during the test, so the SRAMs draw about 70.1 mW and the
figure overstates the test's power by up to 31 mW. The workload's power with
the controller idle is in the table of run 91.

Faults and broken controllers
-----------------------------

The testbench injects faults through its own layer around the kit's SRAM
model (``tb/kamchatka_sram_faults.sv``), and predicts from a March C- model
the edge at which each must raise its fail bit. In run ``memory_faults`` each
SRAM holds one fault, and every fail bit rose at the predicted edge:

======  ==========================================================  ==========
SRAM    fault                                                       first fail
======  ==========================================================  ==========
0       stuck-at-0, address 100 bit 3                               3,283
1       stuck-at-1, address 901 bit 60                              2,837
2       rising transition, address 513 bit 17                       4,109
3       rising transition, address 2 bit 42                         3,087
4       address 700 reaches the word of 300                         2,435
5       idempotent coupling <up;0>, aggressor 200 below victim 600  8,025 (M4)
6       inversion coupling <up>, aggressor 800 above victim 35      3,153
7       idempotent coupling <up;0>, aggressor 1000 above victim 10  3,103
======  ==========================================================  ==========

A second test without a reset (stuck-at-1 in SRAM 2, a falling transition in
SRAM 5, an address fault in SRAM 6) gave ``bist_fail`` 0x64, and a sweep of
eight tests puts a stuck-at fault on bit ``8t + b`` of SRAM ``b`` in test
``t``, so that each of the 64 bits fails one SRAM. The two broken controllers
under ``tests/cases`` fail that run with their messages::

    ascending:   bist_fail[5] low after edge 8025 of the test (bist_fail df,
                 expected ff), sram 5 with idempotent coupling <up;0> from
                 address 200 bit 21 to address 600 bit 21
    compare_bit: bist_fail[5] low after edge 1109 of the test (bist_fail 0a,
                 expected 2a), sram 5 with stuck-at-1 at address 37 bit 37

Mutants
-------

Sign-off's mutants with the memory test's runs as an extra bench, in the
default draw and with ``--seed 2``, drew 14 mutants in
``kamchatka_memory_test`` and ``kamchatka_sram_1024x64``. Eleven were caught,
two were set aside by sign-off's rules (``test_address`` without its reset,
and one in the SRAM wrapper) and one was proved to change no output, so none
survived. The bench's own runs caught each of them, all but one in ``basic``
with its appended test, which is the one run that sign-off counts at a
release. ``memory_halt`` stuck in the top was caught as well. The survivors
elsewhere are release 3.0's (``cfg_valid``'s reset in the default draw) and,
in the second draw, four in the frame store, stream input and CORDIC stage,
which were not worked on.

Not checked
-----------

* The frame store's inputs of the multiplexer are covered by neither the
  memory test nor scan (design review M5).
* Coupling between two cells of one word is not covered by the algorithm
  (design review M3).
* The memory test's runs are an extra bench, which sign-off runs for
  coverage and mutants but not in its bench and netlist checks, and not at a
  release; only run ``basic``'s appended test runs on the netlists.
* The checks of the memory test are off during scan shift and capture, and
  the input beat after ``bist_done`` is offered from edge 20,487 and held,
  not first offered in the cycle after ``bist_done`` rises.
* The resets inside each element fall at a random point of its middle half
  (seed 1), not at every address.
* The memory test's power counts the idle lanes at their workload power.
* Run 89's sign-off of run 87's layout was cut before its DRC check by a full
  disk; the DRC of release 4.0 is that of the release run.
