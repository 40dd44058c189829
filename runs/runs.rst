Runs
====

Each row is one run of the flow or of sign-off. Slack is in ns at the slow
corner with 5% derates and 0.3 ns of setup uncertainty, hold at the worst
corner. Placement rows use ideal clocks and estimated wires, later rows a
propagated tree and extracted parasitics. Overflow is that of global routing,
in gcell edges. The commit is the one whose files made the run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - cells
   * - 1
     - d481552
     - lane
     - synthesis
     - +0.08 (estimate)
     - 0
     -
     -
     -
     - 190,687
     - 12,226
   * - 2
     - 034d65b
     - lane
     - placement
     - +1.384
     - 0
     - +0.057
     -
     -
     - 223,589
     - 13,245
   * - 3
     - d6535fa
     - top
     - synthesis
     - +0.15 (estimate)
     - 0
     -
     -
     -
     - 3,519,481 with macros
     - 21,990 own
   * - 4
     - 90e6f12
     - top
     - placement and trial global route
     - +0.588
     - 0
     - -0.718
     - 689
     -
     - 4,532,303 with macros
     - 34,976 own
   * - 5
     - 994ef3f
     - lane
     - final (tree, route, fill, GDS)
     - +1.531
     - 0
     - +0.075
     - 0
     - 0
     - 232,220
     - 13,803
   * - 6
     - 994ef3f
     - lane
     - sign-off, timing, layout and decks
     - +1.776
     - 0
     - +0.079
     - 0
     - 0
     - 232,220
     - 13,803
   * - 7
     - 27b9cd7
     - top
     - bench, coverage and mutants (sign-off)
     - workload 995 pixels per 1000 cycles
     -
     -
     -
     -
     -
     -
   * - 8
     - 80a77e2
     - top
     - placement
     - +0.631
     - 0
     - -0.713
     - 
     - 
     - 4,537,489 with macros
     - 35,600 own
   * - 9
     - 80a77e2
     - top
     - clock tree
     - +1.466
     - 0
     - +0.100
     - 
     - 
     - 4,502,114 with macros
     - 32,617 own
   * - 10
     - 80a77e2
     - top
     - route and final (GDS)
     - +1.487
     - 0
     - +0.032
     - 0
     - 0 (router)
     - 4,515,707 with macros
     - 34,482 own
   * - 11
     - before 80a77e2
     - top
     - sign-off, timing, layout and decks
     - +1.562
     - 0
     - +0.083
     - 0
     - 0 (KLayout, 3 of 3)
     - 737,790 cells only
     - 35,600 own
   * - 12
     - 80a77e2
     - top
     - sign-off, timing and layout
     - +1.560
     - 0
     - +0.079
     - 0
     - 0 (router)
     - 740,010 cells only
     - 34,482 own
   * - 13
     - 80a77e2
     - top
     - sign-off, LVS
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 14
     - 80a77e2
     - both
     - flat timing, extracted
     - +1.487
     - 0
     - +0.032
     - 
     - 
     - 
     - 
   * - 15
     - de1bb61
     - both
     - bench, coverage and mutants (sign-off)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 16
     - acc1115
     - lane
     - whole sign-off
     - +1.776
     - 0
     - +0.079
     - 0
     - 0 (KLayout, 3 of 3)
     - 232,220
     - 13,803
   * - 17
     - 954af8d
     - lane
     - whole sign-off with --record: SIGNOFF PASS
     - +1.776
     - 0
     - +0.079
     - 0
     - 0 (KLayout, 3 of 3)
     - 232,220
     - 13,803
   * - 18
     - 69bbfda
     - top
     - sign-off, LVS against the signed-off lane
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 19
     - 37f0930
     - top
     - sign-off: size, structure, crossings, equiv, rtl, gatesim
     - 
     - 
     - 
     - 
     - 
     - 
     - 22,178 synthesized
   * - 20
     - 37f0930
     - top
     - sign-off, DRC of the final GDS
     - 
     - 
     - 
     - 
     - 0 (KLayout, 3 of 3)
     - 
     - 
   * - 21
     - 4702065
     - lane
     - final at 62% utilization
     - +1.648
     - 0
     - +0.039
     - 0
     - 0
     - 232,102
     - 14,044
   * - 22
     - 4702065
     - lane
     - whole sign-off with --record: SIGNOFF PASS
     - +1.812
     - 0
     - +0.085
     - 0
     - 0 (KLayout, 3 of 3)
     - 232,102
     - 14,044
   * - 23
     - 4702065, trunk 0.6 ns
     - top
     - clock tree, stopped: two SRAM clocks 0.284 and 0.295 ns ahead (fast)
     - +0.966
     - 0
     - +0.100
     - 
     - 
     - 
     - 
   * - 24
     - 4702065, trunk 0.6 ns, advance 1.5 ns
     - top
     - clock tree, stopped: the same two SRAMs 0.285 and 0.296 ns ahead
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 25
     - 4702065, Metal3 at 0.2
     - top
     - global route, stopped: one gcell edge one track over
     - 
     - 
     - 
     - 1
     - 
     - 
     - 
   * - 26
     - 4702065
     - top
     - final (tree, route, fill, GDS)
     - +1.006
     - 0
     - +0.072
     - 0
     - 0
     - 4,362,628 with macros
     - 32,215 own
   * - 27
     - d40523a
     - top
     - sign-off: logic, timing and layout (two partial runs)
     - +1.041
     - 0
     - +0.082
     - 
     - 
     - 
     - 
   * - 28
     - d40523a
     - both
     - scan shift, capture and four-state benches on the routed netlists
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 29
     - d40523a
     - both
     - flat timing, both modes, slow and fast
     - +1.056
     - 0
     - +0.068
     - 
     - 
     - 
     - 
   * - 30
     - d40523a
     - top
     - whole sign-off with --record: SIGNOFF PASS
     - +1.041
     - 0
     - +0.082
     - 0
     - 0 (KLayout, 3 of 3)
     - 4,362,628 with macros
     - 32,203 placed
   * - 31
     - first draft of d8e6c21
     - both
     - final; flat hold -0.051 ns, budget over on rst_n, scan_in and out_*
     - +1.419 lane, +1.249 top
     - 0
     - +0.091 lane, +0.062 top
     - 0
     - 0
     - 230,383 lane
     - 13,805 lane, 32,148 top
   * - 32
     - second draft of d8e6c21
     - lane
     - global route, stopped: one gcell edge one track over
     - 
     - 
     - 
     - 1
     - 
     - 
     - 
   * - 33
     - second draft of d8e6c21
     - lane
     - final; top left from run 31; flat hold -0.026 ns
     - +1.147
     - 0
     - +0.101
     - 0
     - 0
     - 229,942
     - 13,780
   * - 34
     - third draft of d8e6c21
     - lane
     - final; top left from run 31; budget check failed on scan_in minimum
     - +1.147
     - 0
     - +0.067
     - 0
     - 0
     - 231,463
     - 13,785
   * - 35
     - d8e6c21
     - both
     - final on the revised budget
     - +0.673 lane, +0.585 top
     - 0
     - +0.070 lane, +0.062 top
     - 0
     - 0
     - 231,305 lane, 4,362,926 top with macros
     - 13,791 lane, 32,495 top
   * - 36
     - d8e6c21
     - both
     - flat timing, lane context and budget check, scan and reset benches
     - +0.558
     - 0
     - +0.022
     - 
     - 
     - 
     - 
   * - 37
     - d8e6c21
     - lane
     - whole sign-off with --record: SIGNOFF PASS
     - +0.719
     - 0
     - +0.076
     - 0
     - 0 (KLayout, 3 of 3)
     - 231,305
     - 13,791
   * - 38
     - d8e6c21
     - top
     - whole sign-off with --record: SIGNOFF PASS
     - +0.721
     - 0
     - +0.094
     - 0
     - 0 (KLayout, 3 of 3)
     - 4,362,926 with macros
     - 32,495
   * - 39
     - 7016022
     - both
     - make signoff from a clean checkout: SIGNOFF PASS at both levels, own scripts pass
     - +0.721 top, +0.719 lane
     - 0
     - +0.094 top, +0.076 lane
     - 0
     - 0 (KLayout, 3 of 3)
     - 4,362,926 top with macros, 231,305 lane
     - 32,495 top, 13,791 lane
   * - 40
     - c710ea8
     - lane
     - release run on the layout of run 37: SIGNOFF PASS, every bar
     - +0.719
     - 0
     - +0.076
     - 0
     - 0 (KLayout, 3 of 3)
     - 231,305
     - 13,791
   * - 41
     - 684f7ef
     - both
     - ECO stage (lane: nothing found; top: 167 hold cells on the stream inputs), flat timing, lane context and budget check
     - +0.558 flat
     - 0
     - +0.092 flat
     - 0
     - 0
     - 231,305 lane, 4,364,570 top with macros
     - 13,791 lane, 32,669 top
   * - 42
     - 9b2f939
     - both
     - sign-off's design, bench and mutant checks with the config_reset run: lane 20 of 20 control mutants
     -
     -
     -
     -
     -
     -
     -
   * - 43
     - 684f7ef
     - top
     - release run on the ECO's layout: SIGNOFF PASS, every bar
     - +0.721
     - 0
     - +0.094
     - 0
     - 0 (KLayout, 3 of 3)
     - 4,364,442 with macros
     - 32,650
   * - 44
     - 9b2f939
     - both
     - CI on a clean clone: 4 passed, 0 failed, 5.0 min
     -
     -
     -
     -
     -
     -
     -
   * - 45
     - 9b2f939
     - both
     - make signoff from a clean checkout with the ECO stage and the DC current check: SIGNOFF PASS at both levels, own scripts pass, 44.5 min
     - +0.721 top, +0.719 lane
     - 0
     - +0.094 top, +0.076 lane
     - 0
     - 0 (KLayout, 3 of 3)
     - 4,364,442 top with macros, 231,305 lane
     - 32,650 top, 13,791 lane
   * - 46
     - 94259c3
     - both
     - make signoff from a clean checkout with the ECO miss case added: SIGNOFF PASS at both levels, own scripts pass, same DEF as run 45, 47.1 min
     - +0.721 top, +0.719 lane
     - 0
     - +0.094 top, +0.076 lane
     - 0
     - 0 (KLayout, 3 of 3)
     - 4,364,442 top with macros, 231,305 lane
     - 32,650 top, 13,791 lane
   * - 47
     - 94259c3
     - lane
     - release run on the layout of run 46: SIGNOFF PASS, every bar
     - +0.719
     - 0
     - +0.076
     - 0
     - 0 (KLayout, 3 of 3)
     - 231,305
     - 13,791
   * - 48
     - 94259c3
     - top
     - release run on the layout of run 46: SIGNOFF PASS, every bar
     - +0.721
     - 0
     - +0.094
     - 0
     - 0 (KLayout, 3 of 3)
     - 4,364,442 with macros
     - 32,650
   * - 49
     - 38d82e4
     - both
     - make signoff on the working tree, with the views and the removed dead buffers: lane SIGNOFF PASS; top SIGNOFF FAIL, one output over its load at the slow corner (308.5 fF) and the record's setup slack
     - +1.293 top, +0.735 lane
     - 0
     - +0.075 top, +0.058 lane
     - 0
     - 0 (KLayout, 3 of 3)
     - 4,361,583 top with macros, 231,205 lane
     - 32,777 top, 13,785 lane
   * - 50
     - 814190d
     - lane
     - whole sign-off with --record, on the lane of run 49 rebuilt unchanged: SIGNOFF PASS
     - +0.735
     - 0
     - +0.058
     - 0
     - 0 (KLayout, 3 of 3)
     - 231,205
     - 13,785
   * - 51
     - 814190d
     - top
     - whole sign-off with --record, on the top rebuilt with corner parasitics: SIGNOFF FAIL, since it started before run 50 had written the lane's report (LVS in error, levels failed, lanes counted with no power); its other figures written
     - +1.294
     - 0
     - +0.106
     - 0
     - 0 (KLayout, 3 of 3)
     - 4,362,635 with macros
     - 32,922
   * - 52
     - 814190d
     - top
     - power and levels checks with --record, on the layout of run 51: both pass, power 148.2 mW written
     -
     -
     -
     -
     -
     - 4,362,635 with macros
     - 32,922
   * - 53
     - ef2fc79
     - both
     - make signoff from a clean checkout, release 1.0: SIGNOFF PASS at both levels, own scripts and their cases pass, make views builds and reads back every view, same DEF as runs 50 and 51, 57.4 min
     - +1.294 top, +0.735 lane
     - 0
     - +0.106 top, +0.058 lane
     - 0
     - 0 (KLayout, 3 of 3)
     - 4,362,635 top with macros, 231,205 lane
     - 32,922 top, 13,785 lane
   * - 54
     - ef2fc79
     - lane
     - release run on the layout of run 53: SIGNOFF PASS, every bar
     - +0.735
     - 0
     - +0.058
     - 0
     - 0 (KLayout, 3 of 3)
     - 231,205
     - 13,785
   * - 55
     - ef2fc79
     - top
     - release run on the layout of run 53: SIGNOFF PASS, every bar
     - +1.294
     - 0
     - +0.106
     - 0
     - 0 (KLayout, 3 of 3)
     - 4,362,635 with macros
     - 32,922
   * - 56
     - working tree of 20897be
     - ECO top
     - ECO 1 on release 1.0's final top, first version: stopped on 4 fanout violations of shared clock leaves and buffers (9 loads, at most 8)
     - +1.045 (flow)
     - 0
     - +0.089 (flow)
     - 0
     - 0
     - 4,362,971 with macros
     - 32,931
   * - 57
     - working tree of 20897be
     - ECO top
     - ECO 1 with neighbours chosen for fanout room: 9 cells added, none moved; sign-off frozen, structure and equiv pass
     - +1.045 (flow)
     - 0
     - +0.089 (flow)
     - 0
     - 0
     - 4,362,971 with macros
     - 32,931
   * - 58
     - 0f59002
     - ECO top
     - sign-off's 20 layout, timing and structure checks on the layout of run 57: all pass
     - +1.294
     - 0
     - +0.106
     - 0
     - 0 (KLayout, 3 of 3)
     - 4,362,971 with macros
     - 32,931
   * - 59
     - 0f59002
     - ECO top
     - sign-off rtl against the patched RTL: pass, 90 of 25,823 points on random runs
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 60
     - working tree of 43345f5
     - ECO top
     - sign-off bench, coverage, mutants: design check failed, 13 bench runs (at most 12); bench, coverage and mutants passed
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 61
     - 453a4e9
     - ECO top
     - whole sign-off with --record: 30 checks pass, gatesim failed frame_end_rules on both netlists (unwritten SRAM lines read); figures written
     - +1.294
     - 0
     - +0.106
     - 0
     - 0 (KLayout, 3 of 3)
     - 4,362,971 with macros
     - 32,931
   * - 62
     - 53687c2
     - all
     - make signoff on a clean checkout: SIGNOFF PASS for the lane, release 1.0's top and the ECO's top, own scripts pass, views read back
     - +1.294
     - 0
     - +0.106
     - 0
     - 0 (KLayout, 3 of 3)
     - 4,362,971 with macros
     - 32,931
   * - 63
     - 53687c2
     - ECO top
     - release run on the ECO's layout: SIGNOFF PASS, every bar
     - +1.294
     - 0
     - +0.106
     - 0
     - 0 (KLayout, 3 of 3)
     - 4,362,971 with macros
     - 32,931

Records
-------
   * - 64
     - 356fdf1
     - top
     - release 2.0's first layout to GDS; own flat timing and lane budget pass; sign-off stopped in DRC: rtl error ($mem_v2 of the G2 words), electrical 2 slews over (test_mode 2.533 ns), SRAM power 0.11 mW against about 2.3 mW from the read count; flow figures
     - +0.538 (flow)
     - 0
     - +0.064 (flow)
     - 0
     - not reached
     - 4,366,346 with macros
     - 32,468
   * - 65
     - a049916
     - top
     - second layout (G2 registers, A_REN as in 1.x, test_mode buffer sg13g2_buf_8, ECO hold target 0.08 ns): lane budget fails, cfg_* 5.181 ns against 4.998 ns at lane 1; sign-off not run; flow figures after the ECO stage
     - +0.577 (flow)
     - 0
     - +0.118 (flow)
     - 0
     -
     - 4,374,199 with macros
     - 34,388
   * - 66
     - 84d23e1
     - top
     - third layout (configuration registers fenced near the lanes): flat timing, lane budget, scan, reset and drop-in checks pass; sign-off: every check run passes but lvs, which found no sign-off of this checkout's lane GDS (the lane's report was copied in, so power also counted the lanes by their Liberty alone), stopped in DRC
     - +0.661 (flow)
     - 0
     - +0.121 (flow)
     - 0
     - not reached
     - 4,366,770 with macros
     - 32,941
   * - 67
     - 84d23e1
     - both
     - whole sign-off of the lane in run 66's checkout (SIGNOFF PASS, 12.11 mW) and the top's bench, size, placement, constrained, exceptions, slack, power and routing checks with --record: all pass, power 79.26 mW, figures written
     - +0.789 top, +0.735 lane
     - 0
     - +0.126 top, +0.058 lane
     - 0
     - 0 (lane)
     - 726,344 top cells
     - 32,929 top
   * - 68
     - 74b84da
     - both
     - make signoff on a clean checkout, release 2.0: frame store bench and its six cases, bank reads (0.248 a cycle), both flows (the top's final DEF equal to run 66's, the lane's to release 1.0's), flat timing, lane budget, scan, reset, DC current, drop-in case and views pass; SIGNOFF PASS at both levels, power 79.26 mW
     - +0.789 top, +0.735 lane
     - 0
     - +0.126 top, +0.058 lane
     - 0
     - 0 (KLayout, 3 of 3)
     - 726,344 top cells, 231,205 lane
     - 32,929 top, 13,785 lane
   * - 69
     - 74b84da
     - top RTL
     - make bank-reads-1.1: release 1.1's RTL from its commit in the workload run, 6,324,512 bank reads in 835,354 cycles (7.571 a cycle)
     -
     -
     -
     -
     -
     -
     -
   * - 70
     - 74b84da
     - lane
     - release run on run 68's lane: SIGNOFF PASS, every bar
     - +0.735
     - 0
     - +0.058
     - 0
     - 0 (KLayout)
     - 231,205
     - 13,785
   * - 71
     - 74b84da
     - top
     - release run on run 68's top: SIGNOFF PASS, every bar; mutants 30 of 30 and 19 of 20 in control (survivor cfg_valid), coverage 99.86% of lines and 99.07% of branches, power 79.26 mW
     - +0.789
     - 0
     - +0.126
     - 0
     - 0 (KLayout, extra rules not run)
     - 726,344
     - 32,929
   * - 72
     - 99ef6dc
     - both
     - release 3.0's first layouts: the lane to GDS at 879.36 x 442.26 um (388,904 um2, over the outline goal; the core followed synthesis), power 7.88 mW in sign-off's power check alone; after the outline was frozen (52dc3ad) the top's route stopped on a ring at lane 0's out_pixel[6] that routing again kept; flow figures of the lane
     - +0.645 (flow)
     - 0
     - +0.051 (flow)
     - 0
     - 0 (router)
     - 233,067
     - 13,689
   * - 73
     - e698c29
     - lane
     - whole sign-off of the lane's frozen-outline layout: every check passes but record (power 7.80 mW against 12.20, wire length 547,228 um against 528,460)
     - +0.764
     - 0
     - +0.076
     - 0
     - 0 (KLayout, 3 of 3)
     - 233,305
     - 13,987
   * - 74
     - 216b697
     - lane
     - whole sign-off with --record of the same layout: SIGNOFF PASS, power 7.80 mW, figures written; mutants 100%, coverage 100% of lines and branches
     - +0.764
     - 0
     - +0.076
     - 0
     - 0 (KLayout, 3 of 3)
     - 233,305
     - 13,987
   * - 75
     - 0dbfff2
     - top
     - whole sign-off of the top's first complete layout (ECO hold target 0.01 ns and 0.04 ns on input ports, 3 hold cells): every check passes but electrical, scan_en at five range-table gates' SCE pins 2.529 ns against 2.507 ns; power 62.29 mW
     - +0.670
     - 0
     - +0.022
     - 0
     - 0 (KLayout, 3 of 3)
     - 727,344
     - 32,872
   * - 76
     - 1a06dcc
     - top
     - layouts two to five with sign-off's electrical, slack and routing checks: scan_en repair at the CTS stage alone left 16 pins at 2.616 ns, a merged tie reached seven CORDIC flops at 2.849 ns, SRAM 0 came 0.300 ns ahead at the fast corner; with constant-port repair in the ECO, ties beside their loads and a 0.9 ns trunk, electrical and slack pass
     - +0.851 (flow)
     - 0
     - +0.066 (flow)
     - 0
     - 0 (router)
     - 729,607
     - 33,145
   * - 77
     - 1a06dcc
     - top
     - whole sign-off with --record of the fifth layout: SIGNOFF PASS, power 62.11 mW (lanes 31.20, SRAMs 2.73, top logic 17.02, clock 11.16), figures written; mutants 30 of 30 and 19 of 20 in control, coverage 99.86% of lines and 99.07% of branches
     - +0.983
     - 0
     - +0.087
     - 0
     - 0 (KLayout, 3 of 3)
     - 729,607
     - 33,145
   * - 78
     - 03a8747
     - both
     - make signoff on a clean checkout, release 3.0: frame store and lane benches with their cases, bank reads (0.248 a cycle), both flows (final DEFs equal to runs 74 and 77), flat timing, lane budget, scan, reset, DC current (0.066 lane, 0.153 top), drop-in case and views pass; SIGNOFF PASS at both levels, power 7.80 mW lane and 62.11 mW top; 64 minutes
     - +0.983 top, +0.764 lane
     - 0
     - +0.087 top, +0.076 lane
     - 0
     - 0 (KLayout, 3 of 3)
     - 729,607 top cells, 233,305 lane
     - 33,145 top, 13,987 lane
   * - 79
     - 03a8747
     - lane
     - release run on run 78's lane: SIGNOFF PASS, every bar; the kit's extra rules not run (release of over 10,000 cells)
     - +0.764
     - 0
     - +0.076
     - 0
     - 0 (KLayout, extra rules not run)
     - 233,305
     - 13,987
   * - 80
     - 03a8747
     - top
     - release run on run 78's top: SIGNOFF PASS, every bar; mutants 30 of 30 and 19 of 20 in control (survivor cfg_valid), power 62.11 mW
     - +0.983
     - 0
     - +0.087
     - 0
     - 0 (KLayout, extra rules not run)
     - 729,607
     - 33,145
   * - 81
     - f2cbf46
     - top
     - release 4.0's synthesis with the memory test controller and the SRAM multiplexers: 24,790 cells, 7,585 registers, 106 clock gates
     - +0.07 (estimate)
     - 0
     -
     -
     -
     - 4,136,987 with macros
     - 24,790
   * - 82
     - ab71e8c
     - top
     - first layout of release 4.0: routed, but the tree came out 0.5 ns later (2.47 to 2.62 ns at the tree stage), 607 and 549 hold cells at the tree and routing stages, and the lane budget failed in lane 0's context (out_* load 50.6 fF, scan_out maximum 7.697 ns)
     - +0.447 (flow)
     - 0
     - +0.069 (flow)
     - 0
     - 0 (router)
     -
     -
   * - 83
     - bb9f865
     - top
     - release 3.0's top laid out again from its tree stage with the derived hold margins (0.07 and 0.08 ns) and repair of missed endpoints alone: 204 and 175 hold cells against 514 and 549; sign-off timing and power only (record Hold margins of the top's stages)
     - +0.855
     - 0
     - +0.041
     - 0
     - 0 (router)
     -
     -
   * - 84
     - f238681
     - top
     - second layout of release 4.0 with the new hold repair: the first global route one track over at the mouth of the column gap in the north pin channel
     -
     -
     -
     - 1
     -
     -
     -
   * - 85
     - f238681
     - top
     - third layout, cells kept out of the column gap's mouths: the repair at global route left one track over inside the north channel
     -
     -
     -
     - 1
     -
     -
     -
   * - 86
     - c7ffe51
     - top
     - fourth layout, Metal3 and Metal5 keeping back 0.05: routed with 234, 285 and 0 hold cells; the lane budget failed on scan_out's minimum in lane 0's context (-0.161 ns against -0.113 ns)
     - +0.752 (flow)
     - 0
     - +0.076 (flow)
     - 0
     - 0 (router)
     -
     -
   * - 87
     - 3abfb68
     - top
     - fifth layout, a delay cell ahead of each lockup latch: routed, 395, 259 and 0 hold cells, lane budget holds in every context, flat setup +0.875 ns and hold +0.032 ns, insertion 3.045 to 4.053 ns, scan chains 1,856 and 1,857, four-state reset passes
     - +1.124 (flow)
     - 0
     - +0.056 (flow)
     - 0
     - 0 (router)
     - 756,060
     - 35,274
   * - 88
     - 3abfb68
     - lane
     - the lane built from a clean clone with release 4.0's scripts: final DEF, netlist, abstract and the three Liberty views equal to release 3.0's
     - +0.764
     - 0
     - +0.076
     - 0
     -
     - 233,305
     - 13,987
   * - 89
     - 3abfb68
     - top
     - sign-off of run 87's layout without the function and DRC checks; every check run passed (timing, power, IR, LVS, antennas, grid, electrical, equivalence and the rest); the run was cut by a full disk before its DRC
     -
     - 0
     -
     - 0
     - not run
     -
     -
   * - 90
     - 117652d
     - top
     - sign-off's power and IR checks on one fault-free memory test (-D activity=memory_power): 120.65 mW, 101.35 mW of it in macros with the idle lanes at their workload power, IR drop 0.2335%
     -
     -
     -
     -
     -
     -
     -
   * - 91
     - 117652d
     - top
     - sign-off's bench, size, placement, routing, slack, power and timing checks with --record on run 87's layout: power 63.17 mW in the workload, figures written
     - +1.192
     - 0
     - +0.074
     - 0
     -
     - 756,060
     -
   * - 92
     - 117652d
     - top
     - sign-off's function checks: bench, coverage (99.6% of lines and 98.8% of branches by the design's own bench), mutants 30 of 30 and 19 of 20 in control (survivor cfg_valid), gatesim on both netlists, all pass
     -
     -
     -
     -
     -
     -
     -
   * - 93
     - a766717
     - both
     - make signoff on a clean checkout, release 4.0: frame store, memory test and lane benches with their cases, bank reads (0.248 a cycle), both flows (the top's final DEF equal to run 87's, the lane's to release 3.0's), flat timing (+0.875 / +0.032 ns), lane budget, scan, reset, DC current (0.066 lane, 0.152 top), drop-in case and views with the stand-alone SDC pass; SIGNOFF PASS at both levels, power 7.80 mW lane and 63.17 mW top, memory test 20,490 cycles; 72 minutes
     - +1.192
     - 0
     - +0.074
     - 0
     - 0 (KLayout, 3 of 3)
     - 756,064
     - 35,262
   * - 94
     - a766717
     - lane
     - sign-off --release on run 93's lane: SIGNOFF PASS, the kit's extra rules not run (over 10,000 cells) and density not checked
     - +0.764
     - 0
     - +0.076
     - 0
     - 0 (KLayout, 3 of 3)
     - 233,305
     - 13,987
   * - 95
     - a766717
     - top
     - sign-off --release on run 93's top: SIGNOFF PASS, the kit's extra rules not run (over 10,000 cells) and density not checked
     - +1.192
     - 0
     - +0.074
     - 0
     - 0 (KLayout, 3 of 3)
     - 756,064
     - 35,262
   * - 96
     - fd60637
     - lane
     - layout with 15 spare groups, tree and routing stages still padding every endpoint to 0.05 ns: hold cells 15 / 18 / 0 by tree, routing and ECO; make hold-drift on it gives falls of hold of at most 0.049 ns from the placement's estimate and 0.033 ns from the global routes'
     - +0.685
     - 0
     - +0.058
     - 0
     - 0
     - 235,141
     - 13,944
   * - 97
     - 1884c88
     - lane
     - tree and routing stages mend missed endpoints alone at the derived 0.05 and 0.07 ns: hold cells 15 / 13 / 1
     - +0.659
     - 0
     - +0.047
     - 0
     - 0
     - 235,110
     - 13,940
   * - 98
     - 1884c88
     - lane
     - sign-off on run 97's lane: SIGNOFF PASS (an earlier try stopped in seven checks on tie nets named like their cells, and 45 nets without parasitics), power 7.85 mW
     - +0.695
     - 0
     - +0.086
     - 0
     - 0 (KLayout, 3 of 3)
     - 235,110
     - 13,940
   * - 99
     - work before fd60637
     - top
     - first top with 90 spare groups: lane budget fails (lane 0's out_* at 59.2 fF against 50 fF), spare reach fails (bist port buffers 328 um from the spine's group, which a fence had drawn north), insertion 4.053 ns
     - +1.189
     - 0
     - +0.055
     - 0
     - 0
     -
     - 36,105
   * - 100
     - work before fd60637
     - top
     - lane outputs held to 50 fF, groups at their pitch cells' middle: lane budget fails on scan_out minimum (lane 1 -0.026 ns against 0.033 ns)
     - +0.619
     - 0
     - +0.075
     - 0
     - 0
     -
     -
   * - 101
     - 459ed0e
     - top
     - two delay cells ahead of each lockup latch: lane budget holds in all four contexts, spare reach passes (243 um of 300), flat insertion 2.882 to 3.934 ns, flat input-port hold 0.015 to 0.016 ns above the flow's
     - +0.593
     - 0
     - +0.033
     - 0
     - 0
     -
     -
   * - 102
     - a766717
     - top
     - tree stage alone on release 4.0's placement, as built: registers up to 4.011 ns at the slow corner, 395 hold cells
     - +1.165
     -
     - +0.068
     -
     -
     -
     -
   * - 103
     - a766717
     - top
     - tree stage, skew bound 0.31 ns: 3.672 ns, 525 hold cells, inverters in the tree
     - +0.824
     -
     - +0.068
     -
     -
     -
     -
   * - 104
     - a766717
     - top
     - tree stage, each clock gate moved to its registers' middle: 3.982 ns, 341 hold cells
     - +0.674
     -
     - +0.065
     -
     -
     -
     -
   * - 105
     - a766717
     - top
     - tree stage, buffer distance 500 um (and with the bound of run 103, the same tree): 3.875 ns, 231 hold cells
     - +0.538
     -
     - +0.070
     -
     -
     -
     -
   * - 106
     - 459ed0e
     - top
     - tree stage on run 101's placement, skew bound 0.31 ns: depth 10 to 13, 3.547 ns, 238 hold cells
     - +1.013
     -
     - +0.070
     -
     -
     -
     -
   * - 107
     - 83e0e18
     - top
     - layout with the skew bound at 0.31 ns and bist_start's extra ECO hold: flat insertion 2.667 to 3.733 ns, flat +0.659 / +0.026 ns, ECO 3 hold cells
     - +0.866
     - 0
     - +0.027
     - 0
     - 0
     -
     - 36,043
   * - 108
     - 83e0e18
     - top
     - sign-off on run 107, stopped: electrical fails, s_axis_tdata[58] drives a rebuffer and an a22oi beside its port buffer
     -
     -
     -
     -
     -
     -
     -
   * - 109
     - work before fa85b96
     - both
     - port nets held as dont_touch: routing stops on one antenna violation (s_axis_tdata[3], no diode on a held net); the lane changed, the top was synthesized again against its views and its tree came out 12 to 15 deep; marked after the tree, the trunk delay stopped on the clock port's buffer
     -
     -
     -
     -
     -
     -
     -
   * - 110
     - fa85b96
     - both
     - port buffers kept once the tree stands, skew bound 0.31 ns: the lane's tree stage mends 202 endpoints behind its kept port buffers, the top's tree 12 to 15 deep, flat insertion 3.066 to 4.164 ns
     -
     -
     -
     - 0
     - 0
     -
     -
   * - 111
     - b412a8f
     - both
     - skew bound 0.15 ns on the same placement: tree 11 to 14 deep, flat insertion 2.537 to 3.494 ns, flat +0.753 / +0.054 ns, lane budget holds, spare reach 168.8 um lane and 236.0 um top, hold cells top 332 / 320 / 0, lane 202 / 12 / 0, drop-in against release 4.0 with 0 differences
     - +1.143
     - 0
     - +0.054
     - 0
     - 0
     - 768,338
     - 36,835
   * - 112
     - b412a8f
     - top
     - sign-off with --record on run 111's top: SIGNOFF FAIL on levels and LVS, since the lane's run 113 stood in a folder of its own, so the lanes' power was not counted (30.45 mW written); every other check passes, DRC with the kit's extra rules
     - +1.341
     - 0
     - +0.085
     - 0
     - 0 (KLayout)
     - 768,339
     - 36,835
   * - 113
     - b412a8f
     - lane
     - sign-off with --record in a folder of its own on run 111's lane: SIGNOFF PASS, power 7.88 mW
     - +0.424
     - 0
     - +0.083
     - 0
     - 0 (KLayout, 3 of 3)
     - 238,002
     - 14,345
   * - 114
     - b412a8f
     - lane
     - sign-off with --record in the default folder on run 111's lane, for the top's levels and power: SIGNOFF PASS, power 7.88 mW, figures written
     - +0.424
     - 0
     - +0.083
     - 0
     - 0 (KLayout, 3 of 3)
     - 238,002
     - 14,345
   * - 115
     - b412a8f
     - top
     - sign-off's placement, routing, slack, power, size, constrained and levels checks with --record on run 111's top, the lanes counted at run 114's power: all pass, power 61.96 mW, figures written
     - +1.341
     - 0
     - +0.085
     - 0
     -
     - 768,339
     - 36,835
   * - 116
     - 57e0590
     - both
     - make signoff on a clean checkout, release 5.0: frame store, memory test and lane benches with their cases, bank reads, both flows (final DEF and netlists equal to run 111's), flat timing (+0.753 / +0.054 ns, insertion 2.537 to 3.494 ns), lane budget, scan, reset, spare reach (168.8 and 236.0 um) and base-layer cases, DC current (0.100 lane, 0.177 top), drop-in case and views pass; SIGNOFF PASS at both levels, power 7.88 mW lane and 61.96 mW top; about 75 minutes
     - +1.341
     - 0
     - +0.085
     - 0
     - 0 (KLayout, 3 of 3)
     - 768,339
     - 36,835
   * - 117
     - 57e0590
     - lane
     - sign-off --release on run 116's lane: SIGNOFF PASS, the kit's extra rules not run (over 10,000 cells) and density not checked
     - +0.424
     - 0
     - +0.083
     - 0
     - 0 (KLayout, 3 of 3)
     - 238,002
     - 14,345
   * - 118
     - 57e0590
     - top
     - sign-off --release on run 116's top: SIGNOFF PASS, the kit's extra rules not run (over 10,000 cells) and density not checked
     - +1.341
     - 0
     - +0.085
     - 0
     - 0 (KLayout, 3 of 3)
     - 768,339
     - 36,835
   * - 119
     - 57e0590
     - both
     - make memory-test-power on run 116's layouts: the lane's power on the memory test's activity 0.885 mW, the top's with each lane at it 91.65 mW (73.65 mW in macros), IR drop 0.199%
     -
     -
     -
     -
     -
     -
     -
   * - 120
     - 57e0590
     - both
     - make base-layer-compare between run 111's and run 116's GDS of each level: no difference on any base layer (lane 1.4 s, top 25.4 s)
     -
     -
     -
     -
     -
     -
     -
   * - 121
     - 2f4822f
     - both
     - release 5.0 built again at four threads: flat timing equal to run 116 (+0.753 / +0.054 ns, insertion 2.537 to 3.494 ns); with scan_en free in shift (3aec66d's constraints, outside make) the scan enable tree takes 0.255 to 11.04 ns at the top and 0.439 to 7.362 ns in the lane at the slow corner, top hold -0.047 ns and flat hold -0.050 ns at the fast corner in shift, lane contexts 17.885 ns latest and 1.894 ns earliest; sign-off's clock check passes (port registers in shift within 0.247 of 1.2 ns)
     - +0.753
     - 0
     - -0.050 (shift, scan_en)
     - 0
     -
     -
     -
   * - 122
     - 1f95978
     - both
     - first layouts with scan_en timed in shift (working tree, lane budget -0.1 / 13.5 ns): stopped in flat timing, the timer reading no points on 1,024 of the 15,315 paths from scan_en
     -
     -
     -
     - 0
     -
     -
     -
   * - 123
     - 1f95978
     - both
     - second layouts (working tree, lane budget -0.3 / 13.5 ns, shift port hold at the ECO): lane setup +0.633 ns in the flow; the top's tree of buffers alone, registers 0.35 ns later than on release 5.0's placement, flat +0.589 / +0.043 ns, insertion 2.868 to 3.823 ns; the lane budget fails at scan_en (context 14.901 ns, earliest 1.110 ns)
     - +0.589
     - 0
     - +0.043
     - 0
     -
     -
     -
   * - 124
     - 1f95978
     - both
     - third layouts (working tree, lane budget -0.3 / 18.8 ns, top tree of buffers and inverters): the deeper tree (12 to 15 levels), flat insertion 2.798 to 3.812 ns; flat hold -0.008 ns at m_axis_tdata[16] in shift, where the flow read 0.051 ns
     - +0.921
     - 0
     - -0.008 (shift, output)
     - 0
     -
     -
     -
   * - 125
     - 1f95978
     - top
     - run 124's routed top with the ECO holding outputs 0.07 ns over its margin in each mode: ten hold buffers at outputs, flat +0.921 / +0.025 ns, lane budget holds (scan_en 12.226 ns latest, 0.368 ns earliest), scan enable checks pass at both levels, all make signoff scripts before sign-off pass; drop-in against run 121: 0 differences
     - +0.921
     - 0
     - +0.025
     - 0
     -
     -
     -
   * - 126
     - 742f217
     - both
     - make signoff on a clean checkout: benches, cases and both flows (final DEF equal to runs 124 and 125), flat timing, lane budget, scan, scan enable, spare and DC current checks pass; the lane's sign-off fails only its record check (exceptions 3 against 4, timed endpoints 9,458 against 7,552), and the run stops there
     - +0.423
     - 0
     - +0.099
     - 0
     - 0 (KLayout, 3 of 3)
     - 236,431
     - 14,135
   * - 127
     - 7c4ed84
     - lane
     - sign-off --record on run 126's lane layout: SIGNOFF PASS, 7.87 mW, IR 0.029%, DC ratio 0.063, 14 figures recorded
     - +0.423
     - 0
     - +0.099
     - 0
     - 0 (KLayout, 3 of 3)
     - 236,431
     - 14,135
   * - 128
     - 7c4ed84
     - top
     - sign-off --record on run 126's top layout: SIGNOFF PASS, 61.90 mW, IR 0.146%, DC ratio 0.151, port registers in shift within 0.233 of 1.2 ns, 14 figures recorded
     - +0.907
     - 0
     - +0.059
     - 0
     - 0 (KLayout, 3 of 3)
     - 769,939
     - 36,262
   * - 129
     - 742f217
     - top
     - make memory-test-power on run 126's layouts: 92.04 mW with each lane at its idle 0.882 mW, IR 0.211%
     -
     -
     -
     -
     -
     -
     -
   * - 130
     - 7c4ed84
     - both
     - make base-layer-compare between run 125's and run 126's GDS of each level: no difference on any base layer
     -
     -
     -
     -
     -
     -
     -
   * - 131
     - f759b96
     - both
     - make signoff on a clean checkout, release 6.0: benches and cases, both flows (final DEF equal to run 126's), flat timing (+0.921 / +0.025 ns, insertion 2.798 to 3.812 ns), lane budget, scan, reset, scan enable (7,691 top and 1,906 lane pins timed in shift, the case fails), spare reach (168.8 and 241.5 um) and base-layer cases, DC current (0.063 lane, 0.151 top) and views pass; SIGNOFF PASS at both levels, power 7.87 mW lane and 61.90 mW top; drop-in against run 121's views and DEF on this build: 0 differences; about 70 minutes
     - +0.907
     - 0
     - +0.059
     - 0
     - 0 (KLayout, 3 of 3)
     - 769,939
     - 36,262
   * - 132
     - f759b96
     - lane
     - sign-off --release on run 131's lane: SIGNOFF PASS, the kit's extra rules not run (over 10,000 cells) and density not checked
     - +0.423
     - 0
     - +0.099
     - 0
     - 0 (KLayout, 3 of 3)
     - 236,431
     - 14,135
   * - 133
     - f759b96
     - top
     - sign-off --release on run 131's top: SIGNOFF PASS, the kit's extra rules not run (over 10,000 cells) and density not checked
     - +0.907
     - 0
     - +0.059
     - 0
     - 0 (KLayout, 3 of 3)
     - 769,939
     - 36,262

The runs that decided something have a record of their own: the lane's first
layout (runs 2, 5 and 6), the top's floorplan (run 4), the top's first layout
with its sign-off and flat timing (runs 8 to 14), the bench's mutant runs
(runs 7 and 15), the lane's first whole sign-off (run 16), the second
layout of both levels with the top's first whole sign-off (runs 21 to 30), and
the lane budget's revision with the clean sign-off run (runs 31 to 39), the
ECO stage and the flat hold at the input stream (runs 41 to 43), the DC
current of the supply grids (runs 43 to 45), the reset of a configuration word
(run 42), the release runs (runs 40, 43, 47 and 48), release 1.0 (runs 49
to 55), ECO 1 with release 1.1 (runs 56 to 63), the power recovery of
release 2.0 (runs 64 to 71) and the lane power recovery of release 3.0 (runs
72 to 80), the memory test of release 4.0 (runs 81 to 95, with the record
Hold margins of the top's stages for run 83), the spare cells of release
5.0 (runs 96 to 120) and the scan enable timing of release 6.0 (runs 121 to
133).

``runs/signoff.csv`` holds the main figures of the last whole sign-off run of
each level. It is written by sign-off's ``--record`` option (runs 127 and 128
for release 6.0's lane and top), and the record check compares later runs
with it.
