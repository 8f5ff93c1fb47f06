Release 2.2: the ALLOC_STAT clear and the ring node's synchronizer, on a new layout
===================================================================================

Release 2.2 mends two defects of the RTL, adds tests that fail before the
mend, lays the base out again from its synthesis, makes revisions A and B
again on it, and runs sign-off of all three levels again. The interface
description also got the corrections and closings listed in its commit
(03b411c), which change no RTL.

The mends
---------

ALLOC_STAT (commit 3d616dc). The register file captured the read data in the
access cycle but pulsed the allocator's statistics clear from a register, so
the allocator cleared one cycle later and overwrote a count made at the end of
the read's cycle. ``alloc_stat_clear`` is now combinational from the access,
so the value read and the clear cover the same cycles, for ``rejects`` and
``commit_cycles`` alike. No other register is cleared by an access (the
``TIME_HI`` latch takes the cycle of the ``TIME_LO`` read, and
``RING_STATUS.bb_reset_seen`` is set with priority over its write-1 clear).

- Bench run ``alloc`` now ends with the burst of the report: four CCA slices
  receive 300 kb/s frames of 160 to 280 bytes, 1,500 one-byte CCA requests to
  a fifth channel end ``NO_SLICE``, and ``ALLOC_STAT`` is read back to back in
  random phase. On the old RTL the reads reported 1,491 rejects (BENCH FAIL);
  on the new RTL 1,500 in 255 reads (BENCH PASS). The burst first ran as a
  run of its own (1,488 of 1,500 on the old RTL), and was moved into ``alloc``
  because sign-off's design check allows at most 12 bench runs and revision
  B's bench came to 13.
- The ring unit bench changes the statistics inputs in every cycle and checks
  that 16 reads return the values of the cycle in which the clear is high:
  16 mismatches on the old RTL, UNIT PASS on the new.

Ring node (commit 6c59fc3). ``ring_node`` set ``bb_reset_seen`` and answered
``RING_STATUS.bb_in_reset`` from the ring domain's view of ``rst_bb_n``
straight out of ``u_reset_sync_bb_ring``, whose output falls asynchronously.
It now takes that view through a two-stage ``sync_cell`` of its own
(``u_ring_node.u_sync_alive``), as the bridge does.

Sign-off's crossing check cannot show this defect. An ``--only crossings``
run on release 2.1's routed netlist (DEF 0a35cb94, rebuilt here at 6693111)
listed rst_bb_n's crossings as the four stages of the two reset
synchronizers only: the check ends a reset at the clear pins and takes the
synchronizers' outputs as data of their own clock. With the ``rst_bb_n``
and ``rst_ring_n`` entries narrowed to those stages (``to``), the same run
still passed 9 of 9 items. A probe entry that named the synchronizer's
output as a source matched no crossing. So ``make check-reset-capture``
stands in, with a pending row that starts with 'tool:':

- on release 2.1's netlist it failed at ``u_ring_node.bb_reset_seen/D`` and
  ``u_ring_node.packet[1]/D``, the two captures of the report;
- on the new placed and routed netlists of all three levels it passed
  (6,417 reset pins in the base, both ``u_sync_alive`` first stages);
- its bad case, a copy with the node's synchronizer bypassed, fails at
  ``bb_reset_seen``; the placed netlist's check and its bad case run in CI.

The netlist difference and the metal-only mapping
-------------------------------------------------

Three defects of the ECO scripts showed on the new base. Each fix is in its
own commit.

- Netlist difference (9e2143e). ECO A's difference stopped with Python's
  RecursionError: ``take[3]``'s new cone was built from its old function read
  from an inverter behind the net that old logic drives. That inverter is a
  load of the net, so the rewiring moved it onto the new function, and the
  cone fed itself. The same stop had met the clock-gated base. A point's new
  function is now built only from a net that old logic drives, or its
  complement through a new inverter, and no net that the points' rewiring
  alters is reused while their cones are built. Buffers and inverter pairs of
  the changed netlist are passed through. ECO A's difference: 46 gates and 4
  flops; ECO B's against revision A: 38 gates and 2 flops.
- ECO repair (d3298f8). The repair before placing the new cells ran over the
  whole design on the placement estimate and took 6 nets of the routed base
  for misses (13 buffers in all, 71 cells against ECO A's budget of 64). It
  now mends only the nets that the change touched.
- Metal-only reach (4ef6e19). The three cells of ``settings[40]``'s write term
  lay within 150 um of an allocator register, so the allocator's reach bound
  them, and the room's inverters, NAND2 and OR2 were taken. A room's reach now
  binds a cell only where a register of the room is in the change's fan-out
  from it, is the cell, or is read by it directly. Cells that read a
  combinational net of the allocator's loop, such as ECO A's terms, now get the
  core's reach of 300 um; the allocator loop check on revision B (below) is
  what guards that loop.

The metal-only script's two cases (tests/cases) were tuned to the old layout
and no longer made their steps act; commit b901dac gives them bounds for the
new one (antenna at 0.5 of the rule with a 250 um diode reach, hold
uncertainty of 0.5 ns at ``u_cca_decision.busy[0]``).

The layouts
-----------

The base was built by ``make`` from commit 6c59fc3's RTL with the flow
unchanged; both revisions from commit 352bafa. The routed DEFs are recorded in
``runs/release_2_2_digests.txt``: base 48b226c1, revision A af72ef83, revision
B e850b120. Revisions A and B were made again from their synthesis in the
working tree at a1c20c4 and came out byte for byte the same
(``make check-release-digests`` passed, DEFs and GDS with date records
blanked).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision A
     - revision B
   * - cells after synthesis
     - 61,468 (9,745 registers), and 1,680 spares
     - ECO A: 61 added, 7 removed, 1 moved
     - ECO B: 0 added, removed, moved or resized
   * - flow's timing after routing (own extraction)
     - setup +0.883 ns, hold +0.053 ns
     - setup +0.677 ns, hold +0.053 ns
     - every changed endpoint met, 0 misses
   * - scan chains (clk_bb, clk_ring)
     - 1,381 or 1,382, and 148
     - 1,382 or 1,383, and 148
     - as revision A
   * - allocator loop (own check)
     - +3.012 ns into it, +2.610 ns out of it
     -
     - +1.820 ns into and out of it

ECO A joins ``held[0]`` and ``held[1]`` to chain 3 (6 and 7 um), ``held[2]``
to chain 6 (426 um) and ``held[3]`` to chain 0 (621 um): the equal split of
the chains fixes which chains grow. ECO B maps 40 cells onto spares, with 18
spare buf_2 on changed nets longer than 250 um, and routes 126 nets again; no
rerouted net came above the antenna rule, and no changed endpoint missed.

Sign-off
--------

One ``bash scripts/signoff_levels.sh build --record`` ran the three levels
side by side from 01:02, on cores 0 to 4, 5 to 9 and 10 to 14 with 5 jobs
each, in a worktree of commit a1c20c4 whose build folder was a copy of the
main tree's (the DEFs of the digests above). A first start at 352bafa was
stopped after 5 minutes, because revision B's bench had 13 runs and the
design check allows 12 (commit a1c20c4 moved the burst into ``alloc``).
Each level's resident memory peaked at 17.6 GB (base), 18.6 GB (revision A)
and 17.4 GB (revision B), with up to 6.3 GB swapped on the machine.

::

    SIGNOFF OPEN wisun_bb (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN wisun_bb_eco_a (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF OPEN wisun_bb_eco_b (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt, levels, faults, record

``lock`` was not applicable there, since the worktree has no locked limits
next to it; ``signoff lock`` in the main tree ended LOCK PASS, and CI's
function checks run it. ``crossings`` passed 9 of 9 items on
each level with the narrowed reset entries.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision A
     - revision B
   * - setup, func, slow corner
     - +0.808 ns
     - +0.808 ns
     - +0.808 ns
   * - hold, func, fast and slow corners
     - +0.073 ns, +0.244 ns
     - +0.073 ns, +0.244 ns
     - +0.073 ns, +0.244 ns
   * - setup and hold, shift
     - +15.733 ns, +0.073 ns
     - +15.732 ns, +0.073 ns
     - +15.732 ns, +0.073 ns
   * - port skew, clock slew
     - 0.065 ns, 61 ps
     - 0.065 ns, 79 ps
     - 0.065 ns, 79 ps
   * - power
     - 44.2 mW
     - 44.3 mW
     - 44.3 mW
   * - IR drop, VDD and VSS
     - 0.109%, 0.063%
     - 0.109%, 0.063%
     - 0.109%, 0.063%
   * - DRC, LVS
     - 0 violations, pass
     - 0 violations, pass
     - 0 violations, pass
   * - cells added, removed, moved, resized (``frozen``)
     -
     - 61, 7, 1, 1
     - 0, 0, 0, 0 (``base_layers`` frozen)
   * - coverage, lines and branches
     - 98.3%, 97.7%
     - 98.7%, 98.0%
     - 98.7%, 98.0%
   * - mutants, all and control
     - 23 of 30, 16 of 20
     - 23 of 30, 16 of 20
     - 24 of 30, 16 of 20
   * - bench runs (RTL simulation)
     - 59.2 s
     - 61.9 s
     - 61.3 s
   * - run time
     - 3 h 18 min
     - 3 h 36 min
     - 3 h 48 min

The base's survivors are 2 (``port_keep`` never reset, numbered 3 in earlier
draws), 8, 10, 14, 18, 26 and 29, and control 100, 106, 108 and 111;
revision A's the same with 11 for 10, and revision B's those of revision A
but 29, whose mutation differs there and was caught. They are the mutations
that survived in releases 1.1 and 2.0, but for revision B's control survivor
111, where release 2.0 left 109 (and caught 111). The proof logs hold 52 ``prlimit --cpu=20`` and 15
``--cpu=23`` command lines, so the command stopped each survivor's proofs as
before.

Power rose from 44.0 to 44.2 mW over release 2.0's base; the figure was not
broken down further.

Own checks
----------

In the main tree, ``make own-checks`` passed on the base at a1c20c4 (the
floorplan and layer checks, the allowance and spare counts with their bad
cases, scan shift, four-state reset, and ``check-reset-capture`` with its bad
case), and the revisions' own checks passed at b901dac and its working tree:
both equivalence proofs of each revision, the cell-refutation cases, the
frozen lists, the mask-change list (only metal and via layers differ between
revisions A and B), the spare census and ``check-release-digests``.
At b901dac, after the metal-only cases were retuned, one ``make -k``
of both revisions' own checks, the spare census with its bad case, the
digests with their bad case and both revisions' views ended with exit 0; it
made both revisions again from their synthesis, byte for byte. In
``eco_b-metal-cases`` the antenna case tied 3 spare diodes to 3 nets and was
clean in round 2, and the hold case's miss at ``busy[0]`` was mended by
``spare_slice_allocator_3_dlygate4sd3_1_3``; both kept every cell, changed
only metal and via layers against revision A, and passed the census and
sign-off's ``frozen`` on a copy of revision B's configuration.

A CI dry run of b901dac in a clean clone (``.ci/run`` with an empty home)
passed in 3,607 s, under the load of the sign-off run.
