Trial of the repair stage on the routed database
================================================

The routed layout of commit 458a965 has no negative slack, so the stage
``route_eco`` keeps it unchanged and its repair branch does not run in the
normal flow. To see that branch work, it was run once on a copy of the routed
database (``route_detail.odb`` and its SPEF) with the hold margin raised to
0.08 ns, which 28 endpoints missed. The repair found those 28 hold misses,
resized 63 cells and inserted 595 hold buffers, 607 cells in all, and 1,181
nets were routed again, with no violation left by the router. The log lines
are kept with the tool notes in ``tools/logs``.

The first trial left the wires of resized cells in place, since the record of
each net compared only names, pins and places. The cell's master is now part
of that record, so 65 more nets were routed again in the second trial, whose
figures are below.

=====================  ===============  ===============
Figure                 before           after
=====================  ===============  ===============
setup, slow corner     +0.877 ns        +0.877 ns
hold, slow corner      +0.242 ns        +0.356 ns
hold, fast corner      +0.038 ns        +0.125 ns
router violations      0                0
=====================  ===============  ===============

Timing is the flow's own, on the kit's extraction rules. The repaired copy was
not given to the sign-off command, so its routing, antenna and DRC state is
known only from the router's report.
