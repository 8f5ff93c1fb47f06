Release 2.1: refuted must-fail proofs, the metal-only steps, an empty-folder rebuild
====================================================================================

Release 2.1 keeps release 2.0's RTL, bench, limits and layouts. It adds a
must-fail equivalence case for each revision that ends in a counterexample,
an antenna step in the metal-only script with a case for it and for a repair
round, and a check of the three levels' layouts against release 2.0's
digests. No sign-off run was made for it, since no routed DEF changed.

Must-fail proofs that are refuted
---------------------------------

The existing must-fail case (``eco_*-equiv-bad``) compares the start
database's netlist with the revision's synthesis. The two part only after a
long sequence, so the proof ends INCONCLUSIVE, not in a counterexample. It
stays in the own checks, and its target now says so when it runs. The
verdict lines of both cases are in ``tools/logs/release_2_1_proofs.txt``.

The new case, ``eco_*-equiv-cell-bad``, starts from the revision's routed
netlist. ``scripts/equiv_bad_cell.py`` takes the cells of the change (new, or
with another master or other nets than in the start netlist), and of those
the first by name that drives a register's D pin and whose library holds a
cell with the same inputs and the complementary function. It gives that
instance the complementary master, so that the register's next state differs
in every state. A register-by-register proof (every register paired by name,
``scan_en`` held at 0) then compares the copy with the routed netlist. The
target passes only if that proof finds the netlists not equivalent in frame 1 or 2 at a
register that the script named, with a trace written, if the same proof
passes the routed netlist against itself, and if the reading of the report
fails on that passed proof.

.. list-table::
   :header-rows: 1

   * - revision
     - cell made bad
     - register
     - verdict
   * - A
     - eco_a__092575_, NOR3 to OR3 (101 cells of the change, 7 candidates)
     - u_slice_allocator.held[1]
     - not equivalent, frame 1, in about 3 s
   * - B
     - spare_slice_allocator_3_inv_1_38, INV to BUF (90 cells, 2 candidates)
     - spare_cca_decision_0_sdfrbpq_1_0 (the spare flop that carries the new bit)
     - not equivalent, frame 1, in about 3 s

::

    equiv-bad: cell eco_a__092575_ (sg13g2_nor3_1) becomes sg13g2_or3_1, the complement; its output X stays on net eco_a_net_32
    equiv-bad: net eco_a_net_32 drives D of register u_slice_allocator.held[1] (sg13g2_sdfrbpq_1)

Two scratch runs first tried the revision's own final proof on the same bad
copies, against the revision's synthesis. Both ended INCONCLUSIVE (49 s for A,
96 s for B). That proof lets registers pair by behaviour and needs a port to
show the difference. Of the cells of either change that have a
complementary cell, none reaches an output within 12 gates, nor does a
register that one of them drives (a scratch trace of the two netlists). Its log named the right
register as the point that differs (``u_slice_allocator.held[1]``) and the
right cell as the suspect, but gave no verdict of a difference. A paired
proof against the synthesis was refused, since the 80 unused spare flops of
the routed netlist have no partner there. The paired proof therefore takes
the routed netlist as its golden, which the final proof has shown equal to
the synthesis. This is a weakness of the case: it shows that a one-cell
fault is refuted register by register, not that the final proof itself
refutes it. Only a pass (exit 0) of the final proof counts, so such a fault
could not pass it either.

The metal-only script's antenna step and repair round
-----------------------------------------------------

``flow/eco_b_metal.tcl`` now checks antennas on every net that it routed
again, after the repair rounds. It reads the router's verbose report of each
net, takes the worst partial or cumulative ratio of each pin against the
rule's, and stops if the nets that it reads as violating at the rule's own
bound are not those that the router's check counts. A net above the bound
takes the nearest free spare diode within 100 um of its worst gate: the
diode's input is cut from its tie net and joined to the net, both nets are
routed again, and the check runs again, for up to two rounds. Where diodes
were tied, the changed-net misses are looked for again. The repair rounds now
search every endpoint below the bound instead of the worst hundred paths,
because a tighter bound otherwise hid a changed net's miss behind worse paths
elsewhere (a scratch run at a hold bound of 0.35 ns first found none).

On the real change no net violates, and revision B's DEF stays 4677e70a::

    eco: round 1, 0 misses on changed nets
    eco: antenna round 1, 0 of 186 rerouted nets above 1.00 of the rule's ratio
    eco: 0 spare diodes tied to rerouted nets

``make eco_b-metal-cases`` runs the script on two cases in ``tests/cases``,
each into a folder of its own beside revision B.

``eco_b_metal_antenna.tcl`` sets the bound to 0.65 of the rule's ratio. Three
nets lay above it, and the diode tied to the third, 38 um from its gate, took
its ratio only from 0.705 to 0.690, so a second round tied another::

    eco: antenna round 1, 3 of 186 rerouted nets above 0.65 of the rule's ratio
    eco: spare_slice_allocator_2_antennanp_42 tied to _001688_, 4 um from spare_slice_allocator_2_buf_2_18/A
    eco: spare_config_registers_1_antennanp_43 tied to u_config_registers.access_addr\[7\], 2 um from spare_config_registers_1_buf_2_19/A
    eco: spare_config_registers_0_antennanp_42 tied to eco_b_repair_net_18, 38 um from spare_config_registers_0_a221oi_1_5/A1
    eco: antenna round 2, 1 of 188 rerouted nets above 0.65 of the rule's ratio
    eco: spare_config_registers_0_antennanp_43 tied to eco_b_repair_net_18, 40 um from spare_config_registers_0_a221oi_1_5/A1
    eco: antenna round 3, 0 of 188 rerouted nets above 0.65 of the rule's ratio
    eco: 4 spare diodes tied to rerouted nets
    eco: no miss on changed nets after the spare diodes

``eco_b_metal_hold.tcl`` adds 0.4 ns of hold uncertainty at the clock pin of
``u_slice_allocator.slice_uses[3]``, whose scan input the change's nets reach.
One round took a spare delay cell, and the second found nothing::

    eco: round 1, hold miss at u_slice_allocator.slice_uses\[3\]$_DFF_PP0_/SCD, slack -0.137 ns
    eco: spare_grid_5_2_dlygate4sd3_1_2 takes 1 loads of spare_grid_5_2_sdfrbpq_1_0_scan_q, 19 um from the start and 28 um from the loads
    eco: round 2, 0 misses on changed nets

A first try with a global hold bound of 0.22 ns found two endpoints, of which
one had no free delay cell on its way, and the script stopped as it must. A
bound that stays global could not pick one endpoint, hence the case's
uncertainty at one pin.

Each case's result kept every cell (the script's own comparison, 286,324
cells with fill), changed only metal and via layers against revision A's GDS
(9 layers, none outside them), passed the spare census, and passed sign-off's
``frozen`` check on a copy of revision B's configuration that reads the
case's DEF and GDS::

    census: eco_b: 1680 spares, 296 differences allowed, 0 failed (5 s)
    SIGNOFF PARTIAL main (not signed off): 1 passed; not run: lock, design, ...

The command calls the level "main" there, since the copy's file name names
no level. The cases' layouts are not signed off
otherwise: their timing, DRC and LVS were not run, since they only show that
the steps act.

Release 2.0 from an empty build folder
--------------------------------------

Two clean clones of main, each with an empty build folder (no link, no copy
of an earlier build), ran make through GDS, the hand-off views and every own
check of all three levels, with ``HOME`` empty::

    make CPUS=0-7 THREADS=8 gds views own-checks check-spares check-spares-bad \
      eco_a-gds eco_a-views eco_a-own-checks eco_b-gds eco_b-views eco_b-own-checks eco_b-signoff-synth

The second clone added ``check-release-digests check-release-digests-bad``.

.. list-table::
   :header-rows: 1

   * - commit
     - what it holds
     - wall time
     - peak memory
     - result
   * - 16dc153
     - release 2.0 as recorded
     - 24 min 35 s
     - 2.2 GB
     - make exit 0
   * - c0c9957
     - with the new checks and the antenna step
     - 42 min 30 s
     - 2.3 GB
     - make exit 0

In both, the final DEFs came out byte for byte as release 2.0's, and the GDS
files equal the release 2.0 run's and revision B's run's (db5c2de and
6b3ae89) apart from their date records. ``runs/release_2_0_digests.txt``
holds those digests, and ``scripts/gds_digest.py`` blanks the dates of each
library and structure record before hashing::

    PASS def build/wisun_bb/final.def: 0a35cb94aa65b906, record 0a35cb94aa65b906aeadb5b6316e1dcb
    PASS def build/eco_a/final.def: f56dfd4b624b64fe, record f56dfd4b624b64fedffa39b239f87654
    PASS def build/eco_b/final.def: 4677e70a1c2a2c90, record 4677e70a1c2a2c904fb7482d5fc30455
    PASS gds build/wisun_bb/final.gds: 8913fbb5d6776bec, record 8913fbb5d6776bec
    PASS gds build/eco_a/final.gds: b02297146ea9d2e5, record b02297146ea9d2e5
    PASS gds build/eco_b/final.gds: 563e2743045c9877, record 563e2743045c9877
    gds_digest: 6 checked, 0 differ from runs/release_2_0_digests.txt

The comparison failed, as it must, on a record with one DEF digest changed
and on a copy of the base's GDS with one Metal2 rectangle more
(``check-release-digests-bad``). At 16dc153 the comparison was made by the
same script by hand, before the target existed. Every own check of the base
and both revisions passed in both clones: floorplan, layers, ECO room, scan
shift, the four-state reset check and its bad copy, the census, both
equivalence proofs of each revision, the must-fail cases, the frozen lists,
the mask-change comparison and the metal-only script's bad inputs and cases.
No difference was found, so no level was signed off again, and the sign-off
figures of release 2.0 stand.

What was not run
----------------

No sign-off run was made, so the README's figures stay those of the release
2.0 runs. The metal-only cases' layouts were judged only by the checks named
above. The repair branch that takes a spare buffer for a slew or setup miss
has not run on any case.
