Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. Each finding below comes with a
concrete failing case. The plan was corrected for every one, and the table
names the bench run that covers it. A second review of the plan added cases
S1 to S5. Runs are those of ``tb/wisun_bb_tb.sv``, selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Four slices listen on other channels and a frame resolves to a fifth. No
       slice is on the transmit channel, so the transmit either waits for a CCA
       result that never comes or uses another channel's.
     - serious
     - The transmit result also goes to the allocator as a CCA request, which
       has its own priority, and the transmit reads the CCA of the slice that
       took it after the settling time.
     - ``tx``, ``alloc``
   * - R2
     - An acknowledgement must go out on the channel its frame came in on, but
       a header with only a neighbor index makes the block hop to that
       neighbor's unicast channel after a CCA.
     - serious
     - The transmit header gives the channel source (neighbor unicast, own
       broadcast, explicit channel) and a flag that skips CCA. The receive
       header gives the channel and the time at the SFD.
     - ``tx``
   * - R3
     - A sweep starts while rx_axis carries a long frame. Results come one a
       cycle and have nowhere to go, the pipeline cannot stall without breaking
       the transmit bound, and a sweep with no valid neighbor has no beat for
       ``tlast``.
     - serious
     - rx_axis is granted to the report before the sweep starts, sweep requests
       are issued only against credits of a report FIFO as deep as the hop
       pipeline, and a trailer beat with the count carries ``tlast``.
     - ``sweep``, ``workload``
   * - R4
     - A plan memory write applied at once meets a pipeline read of the same
       single-port macro. Two ring writes of one neighbor record leave a window
       in which a transmit reads a new timestamp with an old offset.
     - serious
     - Records are collected in holding registers and written to all five banks
       in one slot. A plan write travels as a bubble to the plan-read stage.
     - ``hop``
   * - R5
     - A frame of 2 PHR bytes and 2,047 PSDU bytes does not fit 2,048 bytes.
     - serious
     - The buffer holds the PSDU only, the PHR stays in the slice and goes out in
       the header beat, and an illegal length is dropped and counted.
     - ``rxlong``
   * - R6
     - After a reset of ``clk_bb`` alone the time base restarts at 0 while the
       stored timestamps remain, so every neighbor resolves to a wrong channel.
     - serious
     - The hop engine clears every valid flag in a 512-cycle walk before the
       ports and tables accept traffic, and a sticky bit in the ``clk_ring``
       domain tells the host.
     - ``reset_bb``
   * - R7
     - A ``clk_bb`` reset in the middle of a transmit frame makes the next beat
       a header, and a receive packet loses its ``tlast``.
     - serious
     - The host bridge's stream logic shares ``rst_bb_n``. A partial transmit
       frame is discarded and a partial receive packet is abandoned.
     - ``reset_bb``, ``reset_both``
   * - R8
     - Bit-serial divisions for the slot and the reductions take 24 to 27
       cycles against the bound of 26.
     - serious
     - Both divisions are a multiplication by a reciprocal and one correction
       step, with at least 3 cycles of margin under the bound.
     - ``workload`` (tx_latency_cycles), placed timing
   * - R9
     - A millisecond time base moves slot boundaries by up to 1 ms, thousands of
       times the transmit bound.
     - serious
     - The time base counts microseconds in 40 bits, and so does the stored
       timestamp.
     - ``hop``
   * - R10
     - A list of 16 words per plan holds 128 entries, but a plan can have 194
       allowed channels.
     - moderate
     - Up to 4 plans share the 512 list entries, each from a configured base.
     - ``hop``
   * - S1
     - Two plans number their channels alike. A transmit on plan 1 channel 20
       reuses a slice listening on plan 0 channel 20, 4 MHz away.
     - serious
     - A channel is a plan index and a number everywhere: hop results, slice
       state, allocator compare, NCO word, receive header and explicit channel.
     - ``alloc``
   * - S2
     - A plan is changed by separate ring writes while traffic runs, and a
       request between them mixes a new count with an old reciprocal.
     - serious
     - Each plan has an enable bit. The host clears it before a change, and a
       request on a disabled plan ends with an error.
     - ``alloc``, ``hop``
   * - S3
     - A slice reused for CCA is moved by a unicast slot change during the
       settling time, and the transmit reads the CCA of another channel.
     - serious
     - Each slice has one flag per use. A slice is free only when all are clear,
       and never retuned while its CCA flag is set.
     - ``alloc``
   * - S4
     - The channel of a neighbor's unicast slot is computed at the request, but
       the frame starts after the settling time, in the next slot.
     - serious
     - A neighbor's unicast slot is taken at the time base plus ``TX_LEAD``.
     - ``alloc``
   * - S5
     - CCA is read when the filters have just filled, while the energy average
       still holds the quiet channel's samples.
     - serious
     - The energy average and the preamble detector restart at a retune, and the
       result is taken after ``SETTLE`` and a measurement window ``CCA_WINDOW``
       with a 16-bit microsecond range.
     - ``alloc``, ``tx``

Review of the engineering changes
---------------------------------

The two engineering changes (the Revisions section of the interface
description and the plan's Engineering changes) were reviewed in the same way
by a reviewer who had no part in them, with every case worked by hand, cycle
by cycle. Sn is slice n, C the cycle of the CCA commit and T the cycle in
which the transmit takes the CCA result. E8 and E9 are readings of the
customer's text, which the table keeps as ambiguities with the reading that
the design follows. The unit benches named below run in the patched copies
of each revision, and the revision bench runs are the top-level runs written
for revisions A and B from the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - S0 holds the CCA flag, S1 only the unicast flag and reports a
       preamble, S2 and S3 receive frames without flags. A broadcast result
       finds no candidate, but a rule-3 term built from the shared candidate
       nets still sees S1, so the reject is not counted and an empty pick
       reads as S0, which is retuned in its CCA window.
     - serious
     - The OR of the protected candidates ``victim_bc`` enables rule 3 for
       a broadcast result and feeds ``rejected``. An empty choice loads no
       slice.
     - ``alloc_model.py --revision A``, allocator unit bench, revision A
       bench runs
   * - E2
     - ``take[k]`` in the next hold was undefined. Read as every slice the
       commit chooses, rule 1 included, a broadcast or CCA result that reuses
       a held slice drops ``held`` for one cycle, and a ``SLICE_STATE`` read
       in that cycle returns 0.
     - moderate
     - ``take[k]`` is the net that loads slice k by rule 2 or 3 and sets
       ``slice_retune[k]``.
     - ``alloc_model.py --revision A``, allocator unit bench (``held`` each
       cycle), revision A bench runs
   * - E3
     - A unicast result on the channel of the held unicast slice. Read
       literally, the flag is cleared first, another slice takes the channel,
       the frame is lost and two slices listen on one channel.
     - moderate
     - Rule 1 is judged on the flags before the unicast clear, as the base
       RTL does, so the slice keeps its flag and its hold. Specified and
       modelled.
     - ``alloc_model.py --revision A``, allocator unit bench
   * - E4
     - The protected victim choice rebuilt a quiet pick and a lowest pick
       behind ``protect``, about 8 levels from ``preamble_seen``, against a
       text that claimed two.
     - moderate
     - ``victim_bc`` is one-hot or empty whenever rule 3 uses it and is the
       choice itself. The proof and the path budget by name are in the plan.
     - model's random checks of both statements, allowance check on both
       ECO databases (ECO sign-off run)
   * - E5
     - With ``SETTLE`` and ``CCA_WINDOW`` at 0, T comes on the first
       microsecond tick of the time base after the load, 2 to 121 cycles
       after C, so the window C + 1 to T - 1 is never empty. A report on the
       old channel in C - 1 or C reached the busy flag, and a record could
       outlive its CCA flag.
     - moderate
     - ``busy = cmp & (~carrier_sense | (cca_flag & seen))``. Nothing of
       cycle C or before counts.
     - ``cca_model.py --revision B``, ``cca_decision`` unit bench
   * - E6
     - New flops in chains of another strip give scan wires of up to 550 um,
       whose load and shift-mode hold were not planned.
     - moderate
     - None to the chain choice, which keeps the equal split that the ECO
       script computes. The script times and repairs in functional mode
       only, so the shift-mode timing and the slew of these wires are
       judged in sign-off.
     - ``make check-final``, ``make scan-shift``, ECO sign-off run (shift
       mode, slew and capacitance)
   * - E7
     - Four record flops and about 30 gates put ECO B well over the
       customer's 40 gates, while one CCA at a time needs one record.
     - moderate
     - One record flop, so ECO B adds 2 flops (the record and the register
       bit).
     - ``cca_model.py --revision B`` (one record against one per slice),
       ``cca_decision`` unit bench
   * - E8
     - The customer's text counts only a preamble seen within the window.
       A reused slice that receives a frame through the whole window, with
       its preamble before C, was busy by the specification.
     - moderate
     - Ambiguity. The design reads the text literally: a carrier is a
       preamble report in the window C + 1 to T - 1, and a frame in progress
       does not count. The window includes ``SETTLE``, since the detector
       restarts at the retune.
     - ``cca_model.py --revision B``, ``cca_decision`` unit bench, revision B
       bench runs
   * - E9
     - A broadcast result rejected at the start of a 255 ms dwell is not
       repeated, so the node does not listen for the rest of the dwell.
     - moderate
     - Ambiguity. The reject stays. Keeping the result pending would need 11
       flops, above the budget of a flag per slice.
     - ``alloc_model.py --revision A``, allocator unit bench, revision A
       bench runs
   * - E10
     - The length of a report was undefined for a long preamble and for
       ``sfd_timeout`` at 0, and the two readings protect the slice for
       40.8 ms or leave it open for 160 us.
     - moderate
     - Both specified from the base RTL: the timeout counts from the first
       bit that breaks the alternation, and at 0 a report lasts one bit.
     - ``alloc_model.py --revision A`` (a long report, one-bit reports),
       allocator unit bench, revision A bench runs
   * - E11
     - With ``carrier_sense`` at 0 revision B cannot match the base cycle for
       cycle, because the holds change which slice a CCA reuses.
     - moderate
     - Revision B at 0 is compared with revision A.
     - ``cca_model.py --revision B``, ECO sign-off run
   * - E12
     - The allowance rule (twice the estimate) failed against the ECO tables
       for ``cca_decision``.
     - minor
     - The allowance is derived from the ECO figures, with the register bit
       counted in the allocator's box.
     - ``make check-eco-room``
   * - E13
     - "Every register bit not named behaves as in the base" contradicts the
       rejects and slice states of revision A.
     - minor
     - Reworded as "except for the effects described below".
     - revision A and B bench runs
   * - E14
     - ECO B loads the CCA flag nets, and ``slice_uses[2]`` starts the
       allocator's worst outgoing path. The allowance check named no
       database.
     - minor
     - The load is budgeted with the ``seen`` gates next to the use flags,
       and the check runs on both ECO databases.
     - allowance check on both ECO databases (ECO sign-off run)
   * - E15
     - The chain choices rested on 9,591 flops, which did not add up with
       the first synthesis.
     - minor
     - The script reads the chains of its starting database. The current
       RTL gives 9,745 registers, which are 9,590 on ``clk_bb``, 148 on
       ``clk_ring`` and 7 first synchronizer stages.
     - ``make check-final``, ``make scan-shift``
   * - E16
     - A new flop with its reset on the wrong net passes an equivalence check
       that does not compare reset pins.
     - minor
     - Covered by the ECO flow, which connects each new flop's reset to the
       net of the ``clk_bb`` registers of its synthesized netlist, and by the
       revision sign-off runs.
     - ECO sign-off run (the bench's reset runs on each ECO netlist)
   * - E17
     - Fill was taken out only around the changed logic, so repair buffers
       elsewhere would move placed cells.
     - minor
     - Covered by the ECO flow, which takes out every fill cell.
     - ECO sign-off run
   * - E18
     - No case covered a broadcast result in the first and second cycle
       after the end of a report.
     - minor
     - Vectors added after an SFD, a timeout, a frame dropped at its SFD and
       one dropped at its PHR.
     - ``alloc_model.py --revision A``, allocator unit bench

Review of the spare cells
-------------------------

The plan's section Spare cells, which prepares ECO B as a metal-only change
on revision A in the second stepping, was reviewed by a reviewer who had no
part in it and was given only the requirements and the plan. Seven failing
cases were worked by hand from the figures of those two documents, several of
them with sub-cases. The plan was corrected for each, or states the limit
where it cannot be closed. The checks named below exist and have run on the
spared base of release 2.0, and the sign-off checks on the release 2.0 run's
three levels.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1a
     - The plan gave ECO B's need per room and per function only as totals,
       so its claim that every room holds twice the need could not be
       checked. From the difference's cells it is false: ``cca_decision``
       holds its 4 AOI221 once, and ``config_registers`` 12 inverters for 7.
     - serious
     - A table of ECO B's need by room and function against each room's
       clusters, with an ECO A-sized change at the allocator. The claim of
       twice is dropped, and the ratios that are tight are named.
     - the mapping lines of ``build/eco_b/eco.log`` and
       ``build/eco_b/eco_spares.txt``, the spare count of
       ``make check-eco-room`` and ``make check-eco-spares-bad``
   * - P1b
     - The all-layer ECO puts the register bit next to the threshold's
       flops inside the allocator's box, while the spare table counts its
       cells against the clusters of ``config_registers``. Nearest-first
       would take the allocator's spares, which are counted for the record
       and the reserve.
     - serious
     - The bit, its write select and its read term take the spares of
       ``config_registers``, since all their inputs are the register file's
       access registers. The all-layer placement no longer applies to the
       metal-only ECO B.
     - the mapping lines of ``build/eco_b/eco.log`` (37 spares of
       ``config_registers`` taken)
   * - P1c
     - The plan had no rule for a function that runs out or has no spare in
       reach, and taking the nearest spare one cell at a time can leave a
       later cell without the last spare of its kind.
     - serious
     - The whole difference is mapped at once as a matching with reach as a
       hard bound. A kind that runs out is built from spares in reach by a
       fixed decomposition table, and otherwise the mapping stops and lists
       each unmapped cell with its nearest spare and the distance.
     - the metal-only ECO B on revision A (four cells built by the table),
       revision B's sign-off in the release 2.0 run
   * - P2a
     - A used spare flop needs an ungated ``clk_bb`` leaf. The plan gets
       this by construction, but nothing checks it afterwards.
     - moderate
     - The spare census traces every spare flop's CLK after the tree and
       fails on a clock gate above it or a port other than ``clk_bb``.
     - ``make check-spares``, sign-off clock checks on revision B
   * - P2b
     - A stitch that chained only the swapped flops would leave the 82
       spares out of every chain while a shift check still passed.
     - moderate
     - The stitch chains every scan flop of the database. The plan now
       states that the shift check derives each length as an equal split of
       the netlist's ``clk_bb`` scan flops (9,673 in the base, 9,677 after
       ECO A), so a spare left out fails it, and it fails the check that
       every scan flop is chained.
     - ``make check-final``, ``make scan-shift`` on the base and both
       revisions
   * - P2c
     - A used spare's RESET_B was to move to "the nearest reset net with
       fanout to spare", but no such nets were counted near the clusters,
       and revision B's two flops on one reset net needed a larger driver
       and one more buffer, which a metal-only change cannot add.
     - moderate
     - Every spare flop's RESET_B goes on the synchronized ``clk_bb`` reset
       (behind ``u_reset_sync_bb`` and its bypass) in the spare stage, as
       an ordinary load, so repair sizes the reset tree for them in the
       base and ECO B moves no reset.
     - sign-off slack check (recovery and removal) and crossing check on
       the base, ``make check-spares`` (RESET_B root of every spare flop)
   * - P2d
     - The hold margins of +0.29 to +0.45 ns were measured on the leaves
       that the all-layer ECOs chose, and a spare sits on another leaf with
       another skew, against +0.038 ns of hold in the base. The plan also
       put the record in two places, and the ``CCA_CTRL`` bit's D path is a
       crossing.
     - moderate
     - Hold is timed on each used spare's own leaf, and a miss takes a
       spare delay cell. The record takes the allocator's clusters. The
       crossing is bounded by clock in the constraints and named by the
       bridge's registers in sign-off, so it covers a spare flop unchanged.
     - the fast-corner hold of each changed endpoint in
       ``build/eco_b/eco.log`` (+0.427 and +0.679 ns at the two used spare
       flops), sign-off slack and crossing checks on revision B
   * - P3a
     - One wire cost of 3.4 ps per um for every complex gate is too low for
       NOR3 (4.3), AOI221 (3.85) and OAI21 (3.7), and the allocator leaves
       0.49 ns for wire, not 0.51 ns, so its reach is 114 to 144 um for
       those kinds, not 150 um.
     - serious
     - Reach is given per kind and place in a table, from each kind's
       measured cost plus 1.7 ps per um for its input wire.
     - revision B's sign-off slack at the slow and fast corners in the
       release 2.0 run
   * - P3b
     - The text capped reach at 250 um while the table gave 300 um, NOR3
       reaches the slew limit at 270 um, several kinds were never measured
       for slew, and grid clusters off their cell's centre leave points up to
       384 um from their cluster.
     - serious
     - Each kind has its own slew cap, 250 um where slew was not measured,
       and a buf_2 segment at most 400 um. The plan states as a limit that
       the grid does not bring every kind within reach of every point.
     - sign-off electrical check on every touched net of revision B
   * - P3c
     - ECO B taps the use flags and the report terms, which start paths
       into ``held[k]``, but the plan bounded those branches by a path out
       of the allocator and allowed 500 um, where ``held[2]`` allows 243 um.
     - serious
     - Every branch is charged against the worst path from the tapped net.
       The limit is stated that the ``held[1]`` and ``held[2]`` cones cannot
       take a new level in the second stepping.
     - allowance check of ``make check-eco-room`` on both ECO databases,
       each named path at 1.25 ns or more
   * - P3d
     - The ``seen`` nets and the carrier-sense bit run 320 to 1,020 um
       between rooms, beyond every cap, and the mix counted no buffers for
       them.
     - serious
     - At least 5 buf_2 between rooms are counted in the mix and in the
       need, 17 buffers in all with the difference and the repair.
     - the buffering lines of ``build/eco_b/eco.log`` (19 changed nets over
       250 um took a spare buf_2), sign-off electrical check on revision B
   * - P3e
     - Reach was measured on databases without spares, and "repairs with
       spare buffers only" had no tool behind it, since the router's repair
       adds or resizes cells.
     - serious
     - The mapping reads slack from the database that it works on, and a
       script that takes free spare buffers and delay cells does the repair.
     - the repair rounds of ``flow/eco_b_metal.tcl``, which find no miss on
       a changed net of the real change; ``make eco_b-metal-cases`` runs the
       branch that takes a spare delay cell once, on a planted hold miss
       (``runs/release_2_1.rst``), and the branch that takes a spare buffer
       for a slew or setup miss has not run
   * - P4
     - The plan gave the size bar as 64,000 cells and also as 1.5 times
       64,000, and the size check never sees the spares. The spares also
       serve no function of revision A, which the requirements ask of every
       cell.
     - moderate
     - One bar, the 64,000 cells of the locked limits, held by the
       synthesized netlist with the spares added (63,085 for revision A).
       The spares are carried because revision B must be made on revision
       A without a change to its base layers.
     - ``make check-spares`` (the count against the bar), sign-off size
       check on the synthesized netlists
   * - P5
     - The spares raise the utilization that the floorplan check judges,
       the plan gave neither the figures nor the tolerance, and the room and
       leaf allowances measure nothing that the metal-only ECO B can use.
     - minor
     - The core stays frozen. Utilization is stated without and with the
       spares (45.9% and 46.2% at the start, 48.28% and 48.66% after
       routing) against the check's window of 45% to 56%. The leaves are
       measured again on the base as built, and the room check gains ECO
       B's coverage by spares.
     - ``make check-floorplan`` (CI), ``make check-final``,
       ``make check-eco-room`` on the base with its spare count
   * - P6
     - The ECO procedure began by removing every fill cell, and decap cells
       and density fill were not mentioned. Fill drawn again could change
       the front-end layers.
     - serious
     - No filler is removed or placed again. The base has no decap cell and
       no density fill. Every instance is compared with revision A's, and
       ``base_layers`` is one of revision B's frozen keys.
     - sign-off frozen check on revision B with goals of 0,
       ``make check-mask-change``, sign-off DRC
   * - P7a
     - The physical plan and its cases still described an all-layer ECO B,
       with fill removed, cells added and moved, leaves and chains joined
       and 1,371 flops a chain.
     - serious
     - The metal-only ECO B has its own steps and its own cases, and the
       physical plan and its cases say that they hold for ECO A and today's
       ECO B.
     - the metal-only ECO B on revision A (``flow/eco_b_metal.tcl``)
   * - P7b
     - The dont_touch flag that keeps repair off the spares also makes the
       database refuse to reconnect their pins and their tie nets, so the
       ECO itself would stop.
     - serious
     - The ECO lifts the flag on exactly the spares it takes and on the tie
       nets whose pins move, sets it again on the tie nets, and reports the
       flagged spares before and after.
     - the dont_touch lines of ``build/eco_b/eco.log`` (64 spares and 36 tie
       nets lifted and set again), ``make check-spares``
   * - P7c
     - The spare flops had no dont_touch, so repair could resize them, and
       no step checked that every spare survived each stage.
     - serious
     - The spare flops carry dont_touch through the repair stage, which had
       upsized three of them in the first spared build, and ``fold_tie_chains``
       skips dont_touch cells. A census of every stage fails on any
       unplanned change.
     - ``make check-spares`` and ``make check-spares-bad``
   * - P7d
     - A tie net that loses a pin must still tie the spares left on it.
     - minor
     - Already handled by the sharing of tie cells. The plan now routes the
       tie nets that lost a pin again.
     - ``make check-spares``, sign-off structure check
   * - P7e
     - A metal-only change cannot add an antenna diode, and ECO B's long
       nets are likely to need some.
     - serious
     - Every cluster carries one spare diode for each of its buffers (156
       in all). The script checks every rerouted net and ties the nearest
       free spare diode to a net that violates, in wires and vias alone.
     - sign-off antenna check on revision B, and ``make eco_b-metal-cases``,
       whose antenna case tied 4 spare diodes (``runs/release_2_1.rst``)
   * - P7f
     - The equivalence checks pair registers by name, a taken spare keeps
       its spare name, and the unused spares have no RTL counterpart. A
       timing exception naming a spare would still apply once it is used.
     - moderate
     - The taken spares keep their names, since a rename could read as a
       removed and an added cell. The project's equivalence run leaves
       registers free, so it needs no map, and the list of taken spares
       names the register each used spare flop stands for. No exception
       names a spare. CI already runs the
       flow through scan stitching, which follows the spare stage, so its
       checks see the spares.
     - ``make equiv`` and ``make check-stage`` in CI, ``make eco_b-equiv``,
       sign-off equivalence, RTL and
       constrained checks on revisions A and B
   * - P7g
     - The physical plan said the shift check splits the ``clk_bb`` flops
       equally, while the spare section said it reads the chains.
     - minor
     - One statement, matching the check: it counts the netlist's scan
       flops on each clock and splits the ``clk_bb`` count equally.
     - ``make scan-shift``, ``make check-final`` on both revisions

Review of the lower-power base
------------------------------

The plan's section Power, which makes release 3.0's base by clock gating in
synthesis, was reviewed by a reviewer who had no part in it and was given
only the requirements and the plan. The cases below were worked by hand from
those documents. The plan was corrected for each. No gated base has been
placed yet, so no run covers these cases so far: the last column names the
check or run that is to cover each, and none of them has run on a gated
base.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - id
     - failing case
     - severity
     - fix
     - to be covered by
   * - G1
     - A gate that synthesis inserts with its test enable tied low passes
       the equivalence check (``scan_en`` held at 0), shift-mode timing, DRC
       and LVS. Only scan shift could see it, and only if the gate's enable
       is 0 or X during shift.
     - moderate
     - The scan swap step connects every gate's SCE to ``scan_en`` and
       removes tie cells left without a load. The floorplan check counts the
       gates against the synthesis and requires each SCE on ``scan_en``, and
       must fail on a copy with one SCE tied low.
     - ``make check-floorplan`` and its bad case in CI, ``make
       scan-shift`` on the routed base
   * - G2
     - The allocator's load enables are the outputs of its one-cycle loop
       (+2.734 ns into the loop, against the 1.25 ns floor). Gated, the loop
       ends at gate enable pins, which the allowance check does not name.
       An enable cone that reaches a ``clk_ring`` register would put a
       crossing on a gated clock.
     - serious
     - ``u_slice_allocator`` and ``u_cca_decision`` stay ungated. Every group
       whose enable cone reaches a ``clk_ring`` register stays ungated, and
       the trial lists them. Sign-off's slack checks time every gate enable
       at both corners.
     - synthesis trial's list of ungated groups, ``make check-eco-room``,
       sign-off ``slack`` and ``crossings``
   * - G3
     - A gate's latch has no reset. If ``clk_bb`` stopped during reset, or an
       enable came from a register without reset, the gated clock could be
       unknown at the release, and the first cycle after it would differ
       from the RTL's, which has no synthesis gates.
     - moderate
     - ``clk_bb`` runs during reset (48 cycles at least, by the interface).
       Groups whose enable cone holds a register without reset stay
       ungated. The synthesis-only input delay on the four static or
       asynchronous ports is stated, with the reason.
     - four-state reset check on the gated netlist, sign-off gate-level
       simulation
   * - G4
     - Most leaves near the allocator would become gate outputs. A hold flag
       of ECO A on a gated leaf loads only while that gate is open, and the
       flag is lost. A leaf that feeds gate clock pins is clocked early.
     - serious
     - The allocator stays ungated (G2). The ECO scripts trace each new or
       taken flop's clock pin to ``clk_bb`` through buffers alone and stop
       at a gate, and the allowance check counts only ungated leaves.
     - ``make eco_a`` on the gated base, ``make check-eco-room``, a bad case
       with a flop on a gated leaf
   * - G5
     - ECO B's new bit is ``settings.cca_carrier_sense`` in
       ``u_config_registers`` (not in ``u_cca_decision``), whose group is
       gated in the base. A metal-only difference that gates it needs a
       spare gate that does not exist, and regrouping bits would move clock
       pins of unchanged flops.
     - serious
     - The metal-only difference is synthesized with that bit ungated, so
       that its enable is logic on a spare MUX2, and the base's grouping of
       the other bits is kept. The proofs read library gates as enables,
       with ``scan_en`` and ``test_mode`` at 0, and a must-fail case swaps two
       gates' enables.
     - ``make eco_b-equiv``, sign-off ``equiv`` and ``rtl`` on revision B,
       ``make check-mask-change``
   * - G6
     - Gating removes the enable logic of 5,461 bits, so the starting
       utilization on the frozen core falls below the plan's 46%, and the
       spare flops near the gated registers need ungated leaves.
     - moderate
     - The core stays the frozen outline. The trial's cell count, area and
       utilization are recorded against the floorplan check's bounds, and
       the census checks every spare flop's clock.
     - ``make check-floorplan``, ``make check-spares``
   * - G7
     - Every figure of the engineering changes and the spare cells (hold
       margins, loop slacks, free leaf slots, reach, cluster centres) was
       measured on the ungated base.
     - serious
     - Release 3.0 is a new base, and revisions A and B are made on it
       again, with every own check and sign-off run again from an empty
       build folder.
     - release 3.0 sign-off run
   * - G8
     - The estimate charged one gate a group, while the trial inserted 1,209
       gates, which cost about 2.2 mW more. The power of gates that the RTL
       does not have shows only in a gate-level run.
     - moderate
     - The plan gives the saving with the trial's gate count (about 16 mW),
       and the figure that counts is sign-off's power on the routed gated
       base, whose workload runs on the final netlist.
     - sign-off ``power`` on the gated base
   * - G9
     - The clock slew limit was not said to be sign-off's, and sg13g2_slgcp_1
       has drive 1.
     - moderate
     - The 150 ps limit is sign-off's clock check. The worst gate output
       slew is recorded with the tree.
     - sign-off ``clocks`` and ``electrical``
   * - G10
     - Gates and buffers scale differently between corners, so branches
       balanced at the slow corner part at the fast one, against +0.080 ns
       of hold in the base.
     - moderate
     - The latency spread at both corners, the port-register skew, the
       fast-corner hold at every SRAM clock pin and the count of hold repair
       cells are recorded for the routed gated base.
     - sign-off ``slack`` and ``clocks``, the run record
   * - G11
     - The draft named tool options in ``doc/``, and its heading repeated the
       grid's.
     - minor
     - The grid's section is Power grid, and the settings are described,
       with the script in ``tools/``.
     -
