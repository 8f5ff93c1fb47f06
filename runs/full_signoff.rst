Full sign-off runs of commits 07f684c and 409b577
=================================================

``make signoff SIGNOFF_RECORD=--record`` ran in a clean clone of commit 07f684c.
It rebuilt the design from synthesis to GDS, ran the project's own checks and
then the sign-off command with every check, on six pinned cores beside other
jobs. Its final DEF is byte-identical to the one built in the working tree and
to the one of a clean clone of bc4c765, before the repair stage was added, so
the repair stage left the routed database unchanged.

Verdict
-------

::

    SIGNOFF FAIL wisun_bb (not signed off): 26 passed; failed: gatesim, rtl;
      open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The two failures are pending rows that nothing failed under any more::

    fail pending/*: nothing fails under the pending row wisun_bb:rtl: remove the row
    fail pending/*: nothing fails under the pending row wisun_bb:gatesim: remove the row

Every gate-level run passed on the synthesized and on the final netlist, from
three random starts and from all ones, the long receive run included, now that
``patience = 3`` gives it three times the time-out. The rtl check proved all 93
outputs and 9,525 of 9,744 register next states equal to the RTL, and found no
difference in 64 random runs of 20,000 cycles for the other 219 (FIR
products). Both rows were removed in commit 409b577 and the following one.

The open item is the mutant score of this run's bench (commit 07f684c)::

    fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
    pass control: 70 % (at least 70), 14 of 20 caught (2 others proved equivalent)

Figures
-------

=============================  ====================================================
Figure                         Value
=============================  ====================================================
setup, func, slow corner       +0.876 ns
hold, func, fast corner        +0.038 ns (slow corner +0.218 ns)
setup, shift, slow corner      +16.296 ns
clock skew, port skew          0.179 ns, 0.075 ns (limit 0.5 ns)
clock slew                     56 ps (limit 150 ps)
cells                          61,364 synthesized, 75,006 placed with fill and taps
utilization after routing      48.3%
wire length, vias              4.245 m, 543,054
power, workload                42.1 mW (clock 12.6 mW)
static IR drop                 0.083% (0.99 mV) on VDD, 0.07% on VSS, fed at the
                               168 TopMetal2 crossings of each net
DRC, LVS, router               0 violations, LVS pass, 0 router violations
coverage                       98.3% of lines, 97.7% of branches
=============================  ====================================================

The project's own checks in the same run all passed, and each failed on its bad
input: floorplan and scan on the routed DEF, TopMetal2 and TopVia2 in the
GDS, allocator loop slack (+2.734 ns into its registers, +2.352 ns out of them,
1.25 ns required), ECO room (110,494 um2 around ``slice_allocator``, 6,990 um2
around ``cca_decision``), scan shift through all eight chains and the
four-state reset check.

Not run or not judged
---------------------

``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge, since
the configuration freezes nothing, lists no committed view, has no partition
and plants no fault. ``record`` wrote the figures to ``runs/signoff.csv``
rather than comparing them. The run took 2 h 20 min, most of it in DRC
(8,205 s) and gate-level simulation (7,474 s).

Second run, commit 409b577
--------------------------

The same command ran again in a clean clone of commit 409b577, after the two
stale pending rows were removed and with the bench of commit be7f9da::

    SIGNOFF OPEN wisun_bb (not signed off): 28 passed; open: mutants;
      not applicable: frozen, rebuilt, levels, faults, record

    fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
    pass control: 75 % (at least 70), 15 of 20 caught (2 others proved equivalent, 1 set aside)

Every gate-level run passed again on both netlists (20 of 20 items), and the
rtl check passed. The layout figures equal those of the first run, so its
``--record`` left ``runs/signoff.csv`` unchanged. The run took 2 h 14 min.
The bench change of commit 5ef5618 (a rate offset on two frames) came later,
so it ran in RTL simulation (the bench, coverage and mutant checks of a CI run
in a clean clone, 22 of 30 mutants) but not at gate level.
