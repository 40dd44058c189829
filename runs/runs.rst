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

Records
-------

The runs that decided something have a record of their own: the lane's first
layout (runs 2, 5 and 6) and the top's floorplan (run 4).
