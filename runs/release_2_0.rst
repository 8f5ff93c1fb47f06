Release 2.0: spare cells and the metal-only ECO B
=================================================

Release 2.0 builds the base with spare cells and makes ECO B in the second
stepping as a change of metal and via layers alone. The spare stage, the
census and the metal-only script are described in ``doc/plan.rst`` (section
Spare cells). The layouts below were built at commit db5c2de with
``THREADS=6 CPUS=0-5``, in the working tree and again in the clean clone of
the sign-off run, which found every stage's inputs unchanged.

Spare insertion
---------------

The spare stage runs between global placement and scan stitching. It placed
74 clusters, 8 around the rooms of ``slice_allocator``, ``cca_decision`` and
``config_registers`` and 66 on an 11 by 6 grid, and put every spare flop's
RESET_B on the synchronized ``clk_bb`` reset::

    spares: flop resets on _013263_, behind u_reset_sync_bb.stage2
    spares: 1680 cells in 74 clusters

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - gates (inverter, NAND2/3, NOR2/3, AOI21/22/221, OAI21, MUX2, XOR2,
       AND2, OR2)
     - 802
   * - buf_2
     - 156
   * - dlygate4sd3_1
     - 74
   * - sdfrbpq_1 (scan flip-flops)
     - 82
   * - antennanp
     - 156
   * - tielo, tiehi
     - 336, 74

The census of the first build found three spare flops upsized by repair
(``spare_grid_10_4``, ``spare_grid_3_0`` and ``spare_grid_4_0``, to
sdfrbpq_2). Repair now holds the spare flops with dont_touch, and the census
passes on every stage::

    census: repair: 1680 spares, 168 differences allowed, 0 failed
    census: final: 1680 spares, 0 differences allowed, 0 failed
    census: eco_a: 1680 spares, 0 differences allowed, 0 failed
    census: eco_b: 1680 spares, 290 differences allowed, 0 failed
    census: size: 61405 synthesized cells and 1680 spares make 63085, against a bar of 64000 (915 below)
    census: PASS

With the spares the routed base kept 17 ps of hold at an SRAM pin, and ECO A's
rerouting then took 19 ps from it. ``route_eco`` now repairs hold below
0.03 ns, which added 91 cells to the base. The flow's own timing of the final
databases (slow corner setup, fast corner hold):

.. list-table::
   :header-rows: 1

   * - database
     - setup
     - hold
   * - base of release 1.1, no spares (DEF e511fe66)
     - +0.877 ns
     - +0.038 ns
   * - spared base, before the hold margin
     - +0.847 ns
     - +0.017 ns
   * - spared base of release 2.0
     - +0.847 ns
     - +0.070 ns
   * - revision A of release 2.0
     - +0.592 ns
     - +0.070 ns
   * - revision B of release 2.0
     - +0.538 ns
     - +0.070 ns

The chains hold 9,673 ``clk_bb`` flops in the base (1,381 or 1,382 a chain)
and 9,677 in revisions A and B (1,382 or 1,383). The scan shift check found
those lengths on all three routed netlists.

ECO A on the spared base
------------------------

ECO A is still an all-layer change by its own script. It added the 50 cells
of its difference and 2 of its hold repair, removed 7 and moved 1, and routed
147 nets again. No spare changed::

    eco: 57 cells added, 7 removed, 1 moved, against the start without fill
    eco: 0 of 1680 spare cells changed

Metal-only ECO B
----------------

ECO B's RTL was synthesized with the spare mix's gates only. Its difference
against revision A holds 63 cells and 5 changed endpoints. Four cells found
no spare of their kind in reach and were built from the fixed table, and 19
changed nets longer than 250 um took a spare buf_2. The two used spare flops
kept the reset of the base::

    eco: 66 spares taken, 5 endpoints connected again
    eco: 2 spare flops kept the reset of the base
    eco: dont_touch lifted and set again on 64 spares and 36 tie nets
    eco: 19 changed nets over 250 um buffered by spare buf_2
    eco: all 286324 cells kept, fill included: 0 added, 0 removed, 0 moved, 0 resized
    eco: 186 nets to route again
    eco: round 1, 0 misses on changed nets

.. list-table::
   :header-rows: 1

   * - place
     - spares used
     - spares left
   * - ``slice_allocator``, 4 clusters
     - 17 (6 buf_2, 4 inverters, 3 AOI21, 1 each of AOI22, NAND2, NAND3,
       NOR3)
     - 123
   * - ``cca_decision``, 2 clusters
     - 12 (4 AOI221, 4 inverters, 3 buf_2, 1 flip-flop)
     - 58
   * - ``config_registers``, 2 clusters
     - 37 (7 inverters, 6 NAND2, 6 buf_2, 4 NOR2, 4 NOR3, 2 AOI21, 2 AND2,
       1 each of AOI221, AOI22, MUX2, NAND3, OAI21, OR2)
     - 33
   * - grid, 66 clusters
     - 19 (7 buf_2, 5 inverters, 3 NAND2, 1 each of AOI21, NOR2, OAI21,
       flip-flop)
     - 971

The counts leave the tie cells out and count the diodes as spares left.
``build/eco_b/eco_spares_taken.txt`` names every used spare with the cell of
the difference that it stands for. The flops are
``spare_grid_5_2_sdfrbpq_1_0`` (``u_cca_decision.heard``) and
``spare_cca_decision_0_sdfrbpq_1_0`` (``u_config_registers.settings[40]``).

The changed endpoints, from the flow's timing of the final database:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup, slow
     - hold, fast
   * - ``u_cca_decision.busy[0]`` to ``busy[3]``
     - +3.126 to +3.794 ns
     - +0.323 to +0.409 ns
   * - ``u_config_registers.cfg_rdata[16]``
     - +1.383 ns
     - +0.390 ns
   * - ``spare_grid_5_2_sdfrbpq_1_0/D``
     - +5.623 ns
     - +0.427 ns
   * - ``spare_cca_decision_0_sdfrbpq_1_0/D``
     - +0.951 ns
     - +0.679 ns

The GDS comparison with revision A lists Metal1 to Metal5 and Via1 to Via4,
and no other layer (``build/eco_b/mask_changes.txt``)::

    compare_gds_layers: 9 layers differ, 0 of them outside the metal and via layers

Both equivalence proofs of ``make eco_b-equiv`` ended EQUIVALENT (the
spare-mix synthesis against the patched RTL, and the routed netlist against
that synthesis). The proof of revision A's netlist against revision B's
synthesis, which must not pass, ended INCONCLUSIVE rather than with a
counterexample, as it did in release 1.1.

Sign-off run
------------

One ``make signoff SIGNOFF_RECORD=--record THREADS=6 CPUS=0-5`` ran in a
clean clone of commit db5c2de, with the three levels set to start at once on
five cores and five jobs each (``SIGNOFF_START_wisun_bb_eco_b=now`` and the
level's cores and jobs on the command line). The clone's build folder was a
copy of the working tree's, built from the same files, and make found every
stage's inputs unchanged, rebuilt no stage and ran every own check again,
all of which passed. The three sign-off runs started at 02:33. When the
base's run had ended, revision B's run and its children were let onto all 15
cores (``taskset``), because its gate-level simulation and mutant check were
still to run. The command's results do not depend on the cores it runs on.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks passed
     - open or failed
     - run time
   * - wisun_bb
     - OPEN
     - 28
     - mutants
     - 2 h 57 min
   * - wisun_bb_eco_a
     - OPEN
     - 29
     - mutants
     - 3 h 25 min
   * - wisun_bb_eco_b
     - FAIL
     - 28
     - equiv failed, mutants open
     - 3 h 50 min

::

    SIGNOFF OPEN wisun_bb (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN wisun_bb_eco_a (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL wisun_bb_eco_b (not signed off): 28 passed; failed: equiv; open: mutants; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - revision A
     - revision B
   * - setup, func, slow corner
     - +0.823 ns (``u_rx_buf1`` SRAM read into ``b_rdata[31]``)
     - +0.823 ns (the same path)
     - +0.504 ns (``access_addr[7]`` into ``spare_cca_decision_0_sdfrbpq_1_0``, the used spare for ``settings[40]``)
   * - hold, func, fast corner
     - +0.080 ns (``adc_valid`` into its port register)
     - +0.080 ns (the same path)
     - +0.080 ns (the same path as the base)
   * - setup and hold, shift
     - +16.284 ns, +0.080 ns
     - +16.284 ns, +0.080 ns
     - +16.283 ns, +0.080 ns
   * - port skew, clock slew
     - 0.061 ns, 61 ps
     - 0.061 ns, 89 ps
     - 0.061 ns, 89 ps
   * - power
     - 44.0 mW
     - 44.1 mW
     - 44.1 mW
   * - IR drop, VDD and VSS
     - 0.087%, 0.067%
     - 0.087%, 0.067%
     - 0.087%, 0.067%
   * - utilization
     - 48.8%
     - 48.8%
     - 48.8%
   * - mutants, all and control
     - 23 of 30, 16 of 20
     - 23 of 30, 16 of 20
     - 24 of 30, 16 of 20
   * - peak resident memory
     - 19.2 GB
     - 20.5 GB
     - 19.1 GB

The base's and revision A's survivors are those of release 1.1 (3, 8, 10 or
its copy 11 on slice 1, 14, 18, 26 and 29, and control 100, 106, 108 and
111), since the RTL and the bench are the same. Each survivor's proofs were
again stopped at 20 s and 23 s of CPU (``prlimit --cpu=20`` and ``--cpu=23``
in the proof logs, at patience 3).

Power rose by 1.6 mW over release 1.1's base, from 42.4 to 44.0 mW. The
power check's groups put 1.1 mW of it in the clock network (12.6 to 13.8 mW)
and 0.4 mW in the sequential cells (26.7 to 27.1 mW), against the plan's
estimate of 0.42 mW for the 82 spare flops alone. The report was not broken
down further, by instance. Revision A's clock slew rose from 61 to 89 ps,
within its limit of 150 ps.

Revision B's equivalence check
------------------------------

Revision B's ``equiv`` check ended in an error, which makes its verdict
SIGNOFF FAIL. Ports, outputs, clocks, resets and macro inputs were proved
equal, but 20 of the 9,750 registers' next states were left undecided::

    registers: 20 of 9750 registers' next states are undecided: u_hop_engine.u_reduce_allowed.quotient_13[0], ...

They are the ten quotient bits of each of the hop engine's two reducers
(``u_reduce_allowed`` and ``u_reduce_count``). The command's last proof step
(``&fraig`` and ``&sat`` with a limit of 50,000 conflicts, in
``equiv/abc.log.cmd``) left them in ``equiv/abc.rest.aig``. The cause is the
netlist that revision B's configuration gives as its synthesis
(``files.synth``): ECO B synthesizes the whole changed RTL from the spare
mix's gates alone, so the reducers' dividers are built there from other cells
than in revision A's netlist, which the routed revision B keeps outside the
change. The check must then match two different divider structures. The
same check passed in 67 s in an ``--only`` run on the first spared build,
whose routed netlist differed only by repair. The project's own proof
(``make eco_b-equiv``) proved the routed netlist equal to the same synthesis,
and that synthesis equal to the RTL, in this run's own checks. A synthesis
netlist for revision B that keeps revision A's structure outside the changed
modules would remove the cause. The next section gives the fix and revision
B's run with it.

Revision B with its own sign-off synthesis
------------------------------------------

Commit 6b3ae89 gives revision B's sign-off a synthesis of revision B's
patched RTL by the base's script with the full cell set, as revision A's is
made (``build/eco_b/signoff_synth/synth.v``, target ``eco_b-signoff-synth``,
in ``flow/eco.mk``). The metal-only change still maps its difference from the
spare-mix synthesis, and the project's own proof still compares the routed
netlist with that one. On the release 2.0 database,
``signoff run signoff/wisun_bb_eco_b.toml --only equiv`` with the new netlist
passed in 58 s, and the pending row for ``equiv`` was removed.

One ``make signoff SIGNOFF_RECORD=--record SIGNOFF_LEVELS=wisun_bb_eco_b
THREADS=6 CPUS=0-5`` then ran in a clean clone of 6b3ae89, with revision B's
sign-off on cores 0 to 13 and 8 jobs (``SIGNOFF_CPUS_wisun_bb_eco_b=0-13
SIGNOFF_JOBS_wisun_bb_eco_b=8 SIGNOFF_START_wisun_bb_eco_b=now``). The
clone's build folder was a copy of the release 2.0 run's. Make streamed the
base's GDS again and made both revisions again from their synthesis on, as
the copy had not kept the files' dates in build order. The routed DEFs came
out byte for byte as before (base 0a35cb94, revision A f56dfd4b, revision B
4677e70a), and the three GDS files differ from the release 2.0 run's only in
their date records (compared by a scratch script that blanks the library's
and each structure's dates). Every own
check of the base and of both revisions passed. The sign-off run started at
07:46 and ended at 09:54 (2 h 8 min), with a peak of 23.1 GB resident::

    SIGNOFF OPEN wisun_bb_eco_b (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

``equiv`` passed (6 of 6 items, with ``scan_en`` held at 0 and the scan
outputs not compared), and so did every other check but ``mutants``:
``frozen`` with ``base_layers``, ``goals`` with 0 cells added, removed, moved
and resized, DRC with 0 violations, LVS, gate-level simulation and coverage
(98.7% of lines, 98.0% of branches). The figures equal those of the release
2.0 run: setup +0.504 ns at the slow corner, hold +0.080 ns at the fast
corner, shift +16.283 ns and +0.080 ns, port skew 0.061 ns, clock slew 89 ps,
44.1 mW, IR drop 0.087%, 207 nets routed again by the command's count. The recorded synthesized cell
count is now the full-cell-set synthesis's 61,504 (65,362 for the spare-mix
synthesis before). The bench's runs took 39.8 s together.

The mutant check left the same survivors as in the release 2.0 run, 24 of 30
over all modules and 16 of 20 in control logic (3, 8, 11, 14, 18 and 26, and
100, 106, 108 and 109), with each survivor's proofs again stopped at 20 s and
23 s of CPU (51 and 12 ``prlimit --cpu=20`` and ``--cpu=23`` command lines in
the proof folder, at patience 3).

Survivor 8, again
-----------------

The sign-off command's mutant 8 inverts only the load enable of slice 2's
oscillator carry (its mutated netlist has the enable of the carry register
alone as ``step[2]`` exclusive-or the mutant's select bit), not that of the
low phase bits. The carry is then taken a cycle early, from the same low
phase bits, and differs from the RTL's only where the tuning word changes
between the second and the third cycle of a sample. The probe
``make probe-survivor-8`` (``tests/cases/mutant_8_probe.patch``) runs rxlong
on a copy of the RTL with that mutation on slice 2 and the unchanged phase
computed beside it. In its run, 14 such word changes came in three retunes,
the phase moved from the RTL's once, by one table step (0x010000, 1/256
turn), at an unchanged frequency, and the bench passed. A scratch run of the
same copy with a 32-byte frame on 2/10 also passed. A constant phase leaves
the FSK discriminator's output as it is; only the energy's rounding could
show it, and the bench compares energies within 4% because the
specification gives no bit-exact datapath. The account in the release 1.1
record, a 78 kHz detour on 2/10, was of a mutation of the low phase bits as
well, which a scratch copy shows and the bench catches; it is not this
mutant. The longer frame was not committed, since it catches nothing that
the bench did not catch before.
