Bench mutant runs (runs 7 and 15)
=================================

The first mutant run of the top (run 7) caught enough mutants to pass, with two
control survivors, both registers whose reset was removed. The first run of the
lane found five survivors in its intensity table: an entry whose enable was
stuck off (entries 45 and 47), entry 19 also written at address 18, the write
flag without reset, and the gain loaded whenever the registered address was 64.

The bench's tables were smooth and mostly zero at high indices, so an entry
that was never written went unseen. The r4 run now loads two tables of 64
distinct values, differing at every entry, renders a checkered frame whose
windows reach every index, and rewrites the table with unchanged values while
it renders, and a guard fails the run unless each entry changes a checked pixel
when stale. On hand-mutated copies of the RTL the run failed for entries 19, 45
and 47, with pixel (87, 0) at 70 against 76, (9, 0) at 255 against 77 and
(6, 0) at 0 against 167. The resets run also gained a reset with the front
pipeline frozen full, which a copy without the credit counter's reset fails.

Run 15, with both levels:

=====  =============  ============  =========  ==========  =========
level  all modules    control       lines      branches    survivors
=====  =============  ============  =========  ==========  =========
top    30 of 30       18 of 20      99.85%     99%         2
lane   30 of 30       18 of 20      100%       100%        2
=====  =============  ============  =========  ==========  =========

The four survivors change no port in the specified modes, as the verification
notes explain. The bench's runs took 30.1 s together at the lane level.
