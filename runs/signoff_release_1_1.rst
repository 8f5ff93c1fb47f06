Release 1.1 sign-off run
========================

One ``make signoff SIGNOFF_RECORD=--record THREADS=6 CPUS=0-5`` in a clean
clone of commit 64c1ecc built the base, both revisions, their own checks and
views, and ran the sign-off command on all three levels side by side, each
on five cores with five jobs. The clone's build folder held the stages that an
interrupted start of the same command at commit 6fa1fbb had built; make redid
every stage whose inputs had changed since (the ECOs, whose patched sources
include the bench) and kept the rest. The final DEFs are again md5 e511fe66
(base), 1d101f89 (revision A) and 9ededcbf (revision B). The three sign-off
runs started at 20:47. The base's ended after 2 h 53 min and revision A's
after 3 h 15 min. Revision B's was stopped after 3 h 17 min, so that the
release could be recorded in time, with its gate-level simulation (37 of its
80 runs done) and its mutant check still running and its goals waiting for
them. Each of the 27 checks it had finished had passed, DRC, LVS, routing,
slack, IR, coverage, frozen and equiv among them.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - checks passed
     - open or failed
     - last line
   * - wisun_bb
     - OPEN
     - 28
     - mutants
     - ``SIGNOFF OPEN wisun_bb (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record``
   * - wisun_bb_eco_a
     - OPEN
     - 29
     - mutants
     - ``SIGNOFF OPEN wisun_bb_eco_a (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record``
   * - wisun_bb_eco_b
     - not finished
     - 27 when the run was stopped
     - not finished: gatesim, mutants, goals
     - (stopped after 3 h 17 min)


Mutant proofs and patience
--------------------------

The command lines beside the sign-off command's proof logs show the limits
that it sets. They were the same at every
patience tried, so a larger patience does not give these proofs more time,
although the command's overview says that patience multiplies every tool's
time-out.

.. list-table::
   :header-rows: 1

   * - run
     - patience
     - first proof
     - reachability proof
   * - closing run of the base, clean clone of cfb9cd3
     - 3, in the shared include
     - 20 s of CPU
     - 23 s of CPU
   * - ``--only mutants`` of the base at 438437c
     - 20, in the shared include
     - 20 s
     - 23 s
   * - ``--only mutants`` of revision B at 438437c
     - 20, in the shared include
     - 20 s
     - 23 s
   * - ``--only mutants`` of the base at 438437c
     - 20, in the base's own file
     - 20 s
     - (stopped once the first proofs had shown the limit)

The logs show two proofs for each survivor: a first proof on the whole
design's miter (``proofN.log``) and a reachability proof (``spreadN.log``).
The same reachability proofs were then run by hand from the models that the
``--only mutants`` runs wrote, with the command's own script and a CPU limit
of 1,200 s (1,800 s for revision B's 109). None of them was decided.

.. list-table::
   :header-rows: 1

   * - survivor
     - level
     - result at the limit
   * - 3, 8, 10, 14, 26
     - base
     - undecided at frames 37, 33, 28, 35 and 37 after 1,200 s
   * - 29, 100, 106, 108
     - base
     - undecided at frames 31, 37, 51 and 38 after 1,200 s
   * - 109
     - revision B
     - undecided at frame 32 after 1,800 s (the base's model proves it in 0.2 s)
   * - 18
     - base
     - asserted in frame 17 after 4 s (see below)

patience therefore stays 3, which the gate-level long receive run needs, and
the mutant rows in ``signoff/pending`` start with 'tool:'. The proofs need
far more than the command's limit on this 32,000-cell design, so even a limit
that followed patience would have to be many times longer.

Survivor 18
-----------

Mutant 18 holds bit 0 of ``u_hop_engine.u_slot.t_5``, the time into the slot
sequence, at 0. The reachability model has two outputs: a mismatch of any
port of the design, and a mismatch that leaves the part of the design that
the model holds (its ``beyond`` output). The trace asserts the second one in
frame 17, at the boundary of the model, and no port differs in it. With that
output taken off the model, the port mismatch is proved unreachable in 0.02 s,
because no port lies inside the model.

The slot that leaves ``hop_slot`` is unchanged for every input. The divisor
is 1000 x dwell, which is even, so an odd time t and t - 1 have the same
quotient. The reciprocal estimate of the quotient is at most one short for
every t below 2^41 - 2^14 (t is at most 2^40 + 2^24), and the one correction
step, which compares the remainder with the divisor, restores the exact
quotient from either estimate. The stage 7 and 8 registers (the estimate, the
remainder and the slot base) can differ, and those are what the trace reaches;
the slot after the correction cannot. No bench check can show the mutant, and
the memory contents play no part in the argument.

Survivor 8
----------

Correction, from the release 2.0 record (section "Survivor 8, again"): the
sign-off command's mutant 8 inverts the load enable of the oscillator's
carry alone, not that of the low phase bits. The account below, and the
scratch copy that failed, are of the wider mutation; mutant 8 itself moves
the phase by one table step at a rare retune and leaves the frequency as it
is.

Mutant 8 updates the low 16 phase bits of slice 2's NCO in the three cycles
of a sample where they should hold, instead of in the one where they should
move. The average frequency stays, but the phase takes a bounded detour. On
the 3 MHz grid of plans 0, 1 and 3 that detour is a few steps of the table
index (1.41 degrees each), and the frame energies of the bench moved by less
than its 4% tolerance. Plan 2's own 0.1 MHz spacing puts some channels near a
third of a table step in the word's low bits, and on 2/10 (-12.5 MHz) the
slice then runs 78 kHz off frequency for 0.73 ms and 39 kHz the other way for
1.46 ms, in turn, which loses frames. The specification now states the NCO's
phase after a reset and after a retune (``doc/interface.rst``), and the new
unit bench ``demod_nco`` compares the RTL's phase with the reference model's
in every cycle. No output that the bench compares exactly depends on the
phase through rounding alone: the energy is compared within 4%, and an exact
energy would need a bit-exact model of the slice's datapath, whose rounding
the specification does not give. The rxlong run therefore receives a 100 kb/s
frame on 2/10 on the CCA slice, which the unchanged RTL passes and which
failed with the mutation applied to slice 2 in a scratch copy (a simulator
run from its own start state). In this run's mutant run, from the sign-off
command's random start, the 2-byte frame was received, and mutant 8 survived
again. The frame lasts about 0.6 ms, less than the 0.73 ms stretch at
78 kHz, so it can fall where the slice is only 39 kHz off. A frame that spans
a whole period of the detour (2.2 ms) would not depend on that, and is the
next step; it is not in this release.

Survivors
---------

Every mutant that neither failed nor hung a run, at each level that finished.
Revision B's sign-off was stopped before its mutant check ran; its
``--only mutants`` run of 438437c (patience 20) left 3, 8, 11, 14, 18 and 26
of all modules and 100, 106, 108 and 109 of control logic.

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - place and change
     - wisun_bb
     - wisun_bb_eco_a
   * - 3
     - all
     - rtl/tx_ingest.sv:34: u_tx_ingest.port_keep is never reset
     - survived
     - survived
   * - 8
     - all
     - rtl/demod_nco.sv:41: g_slice[2].u_demod_slice.u_nco.step[2] inverted as the condition of '{phase_carry, phase[15:0]} <= {1'b0, phase[15:0]} + {1'b0, word[15:0]};', in the logic of g_slice[2].u_demod_slice.u_nco.phase_carry
     - survived
     - survived
   * - 10
     - all
     - rtl/demod_slice.sv:86: g_slice[1].u_demod_slice.was_active stuck at 1 in '!was_active', in the logic of g_slice[1].u_demod_slice.u_cic.restart
     - survived
     - not drawn
   * - 11
     - all
     - rtl/demod_slice.sv:86: g_slice[1].u_demod_slice.was_active stuck at 1 in '!was_active', in the logic of g_slice[1].u_demod_slice.u_cic.restart
     - not drawn
     - survived
   * - 14
     - all
     - rtl/gfsk_modulator.sv:82: 'start \| (state != STATE_IDLE)' stuck at 1, in the logic of u_gfsk_modulator.u_clock_gate.enable
     - survived
     - survived
   * - 18
     - all
     - rtl/hop_slot.sv:56: u_hop_engine.u_slot.t_5[0] stuck at 0 (Yosys's $dff, pin Q, bit 0 of 41)
     - survived
     - survived
   * - 26
     - all
     - rtl/clock_gate.sv:9: g_slice[0].u_demod_slice.u_clock_gate.test_enable inverted at pin SCE of u_rx_stream.u_clock_gate.u_icg
     - survived
     - survived
   * - 29
     - all
     - rtl/demod_mixer.sv:27: g_slice[2].u_demod_slice.u_mixer.product_negative is never reset
     - survived
     - survived
   * - 95
     - control
     - rtl/demod_fir.sv:271: the case match for '4'd7: power <= accumulator[30:13];' stuck at 1 as the condition of '4'd7: power <= accumulator[30:13];', in the logic of g_slice[0].u_demod_slice.u_fir.power
     - equivalent
     - equivalent
   * - 100
     - control
     - rtl/demod_slice.sv:86: 'active && !was_active' stuck at 0 in 'retune \|\| (active && !was_active)', in the logic of g_slice[2].u_demod_slice.u_cic.restart
     - survived
     - survived
   * - 106
     - control
     - rtl/gfsk_modulator.sv:156: 'start && (state == STATE_IDLE)' stuck at 1 as the condition of 'if (start && (state == STATE_IDLE)) begin', in the logic of u_gfsk_modulator.fcs32_bit
     - survived
     - survived
   * - 108
     - control
     - rtl/demod_fir.sv:163: g_slice[2].u_demod_slice.u_fir.disc_bit is never reset
     - survived
     - survived
   * - 109
     - control
     - rtl/demod_nco.sv:41: g_slice[2].u_demod_slice.u_nco.step[2] stuck at 1 as the condition of '{phase_carry, phase[15:0]} <= {1'b0, phase[15:0]} + {1'b0, word[15:0]};', in the logic of g_slice[2].u_demod_slice.u_nco.phase_carry
     - equivalent
     - equivalent
   * - 111
     - control
     - rtl/hop_engine.sv:161: '(\|valid) \|\| tx_req_valid' stuck at 1, in the logic of u_hop_engine.pipe_enable
     - survived
     - survived

Every survivor's reachability proof was stopped by the command's 23 s limit,
and by hand none but 18 was decided within 1,200 s (table above). 95 and 109
are settled by the command's own proof as equivalent and replaced. The
answer to each survivor is in ``signoff/pending``: 18 changes no port, 8
needs a longer frame on a word near a third of a table step, and the others
change no output by reasoning that no proof has settled.

Scores
------

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0
     - release 1.1
   * - base
     - 23 of 30, control 16 of 20 (clean clone of cfb9cd3)
     - 23 of 30, control 16 of 20
   * - revision A
     - 23 of 30, control 16 of 20 (clean clone of 7a7b286)
     - 23 of 30, control 16 of 20
   * - revision B
     - 24 of 30, control 16 of 20 (clean clone of 7a7b286)
     - not run (sign-off stopped before its mutant check)

Revision B's 29 is another mutant than the base's and revision A's 29 (a
sine-table address bit, which its bench catches), so its 24 of 30 does not
mean that the product-sign survivor was caught there.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - wisun_bb
     - 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
     - 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)
   * - wisun_bb_eco_a
     - 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
     - 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)


Memory
------

Each level's resident memory was sampled every 5 s (``scripts/memory_watch.py``,
``build/signoff-LEVEL.memory``). The sum counts pages that processes share once
for each, so it reads high.

.. list-table::
   :header-rows: 1

   * - level
     - peak resident memory
   * - wisun_bb
     - 18.68 GB at 8329 s; machine at least 1.6 GB free, at most 5.6 GB swapped
   * - wisun_bb_eco_a
     - 18.70 GB at 5214 s; machine at least 1.6 GB free, at most 5.6 GB swapped
   * - wisun_bb_eco_b
     - 19.00 GB at most in the samples up to the stop; machine at least 1.6 GB free, at most 5.6 GB swapped


Together the three levels peaked at 45.3 GB, 66 minutes in, while the DRC
decks, the gate-level builds and the routing checks of all three ran. The
machine then had 1.6 GB free at its lowest, and up to 5.6 GB were swapped.
The sign-off process itself holds 4.5 to 8 GB of each level. A 24 GB swap
file had been added to the machine for this run, without which the run
would probably have ended as the earlier one did, with a level killed for
want of memory. ``make signoff`` therefore now starts only the base and
revision A together, with 7 jobs each, and revision B on the cores of the
first to end.

Worst paths
-----------

From the slack check of each finished level, slow corner for setup and both
corners for hold. The figures equal those of the earlier runs of the same
layouts.

.. list-table::
   :header-rows: 1

   * - level
     - check
     - worst path
   * - wisun_bb
     - setup/func/slow_1p08V_125C
     - 0.87559 ns, u_nbr_bank0.u_sram/A_DOUT[2] to u_nbr_bank0.rdata[2]$_DFF_P_/D
   * - wisun_bb
     - hold/func/slow_1p08V_125C
     - 0.21807 ns, adc_i[5] to adc_i_port[5]$_DFF_PP0_/D
   * - wisun_bb
     - hold/func/fast_1p32V_m40C
     - 0.037996 ns, scan_in[6] to u_nbr_bank0.rdata[0]$_DFF_P_/SCD
   * - wisun_bb
     - setup/shift/slow_1p08V_125C
     - 16.296 ns, ring_in_data[7] to u_ring_node.ring_out_data[7]$_DFF_PP0_/D
   * - wisun_bb
     - hold/shift/fast_1p32V_m40C
     - 0.037996 ns, scan_in[6] to u_nbr_bank0.rdata[0]$_DFF_P_/SCD
   * - wisun_bb_eco_a
     - setup/func/slow_1p08V_125C
     - 0.87548 ns, u_nbr_bank0.u_sram/A_DOUT[2] to u_nbr_bank0.rdata[2]$_DFF_P_/D
   * - wisun_bb_eco_a
     - hold/func/slow_1p08V_125C
     - 0.21807 ns, adc_i[5] to adc_i_port[5]$_DFF_PP0_/D
   * - wisun_bb_eco_a
     - hold/func/fast_1p32V_m40C
     - 0.037987 ns, scan_in[6] to u_nbr_bank0.rdata[0]$_DFF_P_/SCD
   * - wisun_bb_eco_a
     - setup/shift/slow_1p08V_125C
     - 16.296 ns, ring_in_data[7] to u_ring_node.ring_out_data[7]$_DFF_PP0_/D
   * - wisun_bb_eco_a
     - hold/shift/fast_1p32V_m40C
     - 0.037987 ns, scan_in[6] to u_nbr_bank0.rdata[0]$_DFF_P_/SCD


Not run or still open
---------------------

- The mutant score stays below 26 of 30 at every level, so no level is
  signed off. The survivors stand in ``signoff/pending``.
- Revision B's sign-off did not finish. Its last complete sign-off is the run of
  7a7b286 (SIGNOFF OPEN, mutants 24 of 30).
- Three levels at once do not fit the machine's memory without swap (see
  Memory). The new default runs the third level after the first has ended,
  which takes longer, and has not been run yet.
- Survivor 8 needs a longer frame on a word near a third of a table step.
- The bench's runs took 39 s (base), 43 s (revision A) and 53 s (revision B)
  together in this run, against the 40 s that the command suggests.
