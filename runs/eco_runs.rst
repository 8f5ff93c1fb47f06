ECO A and ECO B on the routed base
==================================

Both changes were built in a clean clone of commit cfb9cd3 by
``make eco_a-own-checks eco_b-own-checks eco_a-views eco_b-views`` after the
base had been rebuilt to the same final DEF as before (md5 e511fe66). ECO A
starts from the base's ``final.odb`` and ECO B from ECO A's. Each DEF came out
byte-identical to the one built in the working tree (md5 a05d1fcc for ECO A,
424da74b for ECO B).

How a change is made
--------------------

The patched copy is synthesized with the base's script. The netlist
difference simulates the database's own netlist and the patched netlist on
4,096 shared random vectors and finds the register inputs whose function
changed. It copies each changed cone from the patched netlist and reuses any
existing net of the same function. The first vectors matched a counter's next
bit with its present bit, because a carry over 14 bits never occurred, and the
equivalence proof found the reused gate wrong. Vectors biased to 0.97 and 0.03
make such carries common, and both changes then passed the proof. A
substitution at one input of the endpoint's own gate saved 25 cells on ECO A
but matched on too few vectors and failed the proof, so it was taken out.

A trial sign-off of the first ECO databases found three faults, all fixed
before this run. The new flops were named without the escaped brackets of the
synthesized names, so their nets had no parasitics. New loads on existing nets
raised fanout over 8 and slew over 1 ns, which ``repair_design`` after the
change now mends. ECO B's new read path missed setup by 0.17 ns where the
flow had seen +0.07 ns, so the repair now works to a 0.1 ns margin.

Figures
-------

==============================  ==================  ==================
Figure                          ECO A               ECO B
==============================  ==================  ==================
changed endpoints               58                  5
new flops                       4 (``held``)        2 (``heard``, bit 16)
cells added, by the flow        285                 131
budget of the specification     about 60 gates and  about 40 gates
                                a flop per slice    and the bit
cells removed                   130                 23
existing cells moved            2 (repair)          0
nets routed again, by the flow  520                 247
allocator loop slack            +1.637 ns           +1.546 ns
setup, func, slow               +0.877 ns           +0.878 ns
hold, func, fast                +0.037 ns           +0.038 ns
scan chains (clk_bb)            1,370/1,371         1,371
equivalence, two proofs         equivalent          equivalent
==============================  ==================  ==================

The base's figures are +0.876 ns of setup, +0.038 ns of hold and +2.734 ns of
loop slack. The slacks of ECO A come from a sign-off run of the same database
that stopped before its end (below), those of ECO B from the clean clone's
run. The cells added exceed the budgets, and the two goals stand in
``signoff/pending``: the difference copies whole cones where synthesis
restructured the load selects and the read paths of the new register bits,
while the changed modules alone synthesize to 18 gates and 4 flops (A) and 28
gates and 2 flops (B).

Worst paths
-----------

From the sign-off's timing reports of ECO B, by mode and corner::

    setup func  slow  +0.878 ns  u_nbr_bank0.u_sram -> u_nbr_bank0.rdata[2]
    hold  func  fast  +0.038 ns  scan_in[6] -> u_nbr_bank0.rdata[0]
    setup shift slow  +16.296 ns ring_in_data[7] -> u_ring_node.ring_out_data[7]
    hold  shift fast  +0.038 ns  scan_in[6] -> u_nbr_bank0.rdata[0]

Own checks
----------

Both revisions passed every own check: floorplan and scan targets (35 of 35),
no TopMetal2 or TopVia2 shape, the ECO allowances, the scan shift of every
chain from X with the new lengths, the four-state reset check of the patched
RTL, the frozen list of ``scripts/eco_except.py``, and both equivalence
proofs (the patched synthesis against the patched RTL, and the routed
netlist against that synthesis). The second proof rejected the start
database's netlist, which lacks the change, as it must.

Sign-off
--------

The sign-off runs of the revisions left out the mutant and gate-level checks,
which would have run for hours beside the base's closing run. ECO A's first
run in the clean clone was stopped after 75 minutes to free memory for the
base's run. ECO A's results below come from the run of the same database in
the working tree, which passed lock, design, size, structure, placement,
antenna, grid, equiv, crossings, macros, electrical, parasitics, frozen
(7 of 7 with the listed exceptions), slack (36 of 36), corners, exceptions,
constrained, clocks, sdc, rtl and lvs (12 of 12); its drc, routing, power, ir,
bench and coverage had not finished when it was stopped. A second run in the
clean clone took lock, design, bench and coverage: the bench passed all 11 runs
(15 of 15 items, the ``hold`` run included) and coverage passed.

ECO B's run in the clean clone, on four cores, had passed lock, design, size,
structure, grid, crossings, antenna, frozen (7 of 7), electrical,
parasitics, slack (36 of 36), corners, placement, rtl, exceptions, clocks,
constrained, sdc, lvs (12 of 12), bench (16 of 16, all 12 runs, the ``hold``
and ``carrier`` runs included), power, equiv and routing when this record was
written; its coverage, macros, ir, drc and goals had not finished. The bench
printed the same figures as the base (transmit latency 22 cycles, sweep 511
cycles, allocator commit 1 cycle), and its runs took 48 s together. The rtl check
rests 323 of 32,077 compare points (the FIR products) on 20,000 random cycles,
as in the base.
