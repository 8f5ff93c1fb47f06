Trial of the repair stage on the routed database
================================================

The routed layout of commit 458a965 has no negative slack, so the stage
``route_eco`` keeps it unchanged and its repair branch does not run in the
normal flow. To see that branch work, it was run once on a copy of the routed
database (``route_detail.odb`` and its SPEF) with the hold margin raised to
0.08 ns, which 28 endpoints missed::

    ECO_HOLD_MARGIN=0.08 ... laypnr ... flow/route_eco.tcl   (DESIGN_DIR on a copy)

    [INFO RSZ-0046] Found 28 endpoints with hold violations.
    [INFO RSZ-0132] Resized 63 instances.
    [INFO RSZ-0032] Inserted 595 hold buffers.
    route eco: 607 cells added, 1181 nets to route again
    route_eco: 0 violations left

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
