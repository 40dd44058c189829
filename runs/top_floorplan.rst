Top floorplan trials (run 4)
============================

The top was placed on its first floorplan and judged at a trial global route,
with the lane taken from its placed view. The SRAM columns were first 30 um
apart, as planned. Metal5 runs east to west, so every north-south wire of the
cluster has to pass through that gap, and the trial route overflowed there by
4,295 tracks on 2,781 gcell edges. Widening the gap to 60 um left 703 tracks
short on 689 edges at the flow's Metal2 and Metal3 adjustments, and 2 at a
uniform 0.2, which detailed routing can absorb.

A fence of several boxes for the spine split its logic (WNS -3.70 ns) and was
dropped. A fence around the CORDIC made routing worse and was dropped too. The
kept guidance is a 30 um band of G1 and G2 registers along each SRAM's pin edge,
a 100 um band of launch registers west of each lane, and a small box for the
reset synchronizer.

==================================  ========  ========  ========  ===============
trial                               WNS (ns)  TNS (ns)  hold      overflow
==================================  ========  ========  ========  ===============
gap 30, SRAM bands                  -0.554    -0.554    -0.735    1,638 edges
spine fence of three boxes          -3.70     -46.65    -0.73     122,000 edges
gap 30, launch bands added          +1.156    0         -0.726    2,781 edges
gap 60, bands, reset box (kept)     +0.588    0         -0.718    689 edges
==================================  ========  ========  ========  ===============

Five placement seeds of the kept setup gave +0.748, -0.566, +0.379, +0.717 and
+0.714 ns. The seed at -0.566 split the CORDIC across an SRAM row.

The worst paths ran through the scan lockup latches between the lanes and the
top's chains, because the stitch ended the chains at the west end of their
bands while the scan pins sit on the south edge, and through the scaling
multiply of the CORDIC (8.25 ns of logic in 49 stages). Hold fails by 0.72 ns
on the SRAM data and address pins with ideal clocks, as design review R7
expects, and waits for the early SRAM branch of the clock tree. The 7,500-load
synchronized reset was buffered in long chains whose recovery slack swung from
+3 to -4.9 ns with the seed, so it gets a planned buffer tree.
