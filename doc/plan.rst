Plan of wisun_bb
================

``wisun_bb`` is the baseband of a sub-GHz Wi-SUN router: four demodulator
slices that listen on four channels at once, a hop engine that resolves a
neighbor's channel from its schedule, a slot timer and slice allocator that run
the node's own schedules, and a GFSK modulator. It is built flat in IHP SG13G2
with twelve SRAM macros and runs at 120 MHz. The ports and registers are
specified in the interface description (doc/interface.rst), which this plan
does not repeat.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``demod_slice`` (4)
     - clk_bb, gated
     - NCO, mixer, CIC decimator, compensating FIR, discriminator, symbol
       timing, preamble and SFD detection, energy detector, frame writer
   * - ``hop_engine``
     - clk_bb, pipeline gated
     - request arbiter, neighbor read, slot, DH1CF, reductions, plan read,
       synthesizer word, reset walk, sweep
   * - ``slot_timer``
     - clk_bb
     - microsecond time base, own unicast and broadcast schedules
   * - ``slice_allocator``
     - clk_bb
     - one-cycle compare and commit of hop results to slices
   * - ``cca_decision``
     - clk_bb
     - per-slice busy flag for the transmit controller
   * - ``tx_ingest``, ``tx_control``
     - clk_bb
     - frame intake into the transmit buffer, transmit sequence
   * - ``gfsk_modulator``
     - clk_bb, gated
     - Gaussian filter, phase integration, sine and cosine output
   * - ``rx_stream``
     - clk_bb, gated
     - receive buffers and sweep report onto rx_axis
   * - ``ring_node``, ``ring_bridge``, ``config_registers``
     - clk_ring, both, clk_bb
     - register ring, clock crossing, register map
   * - ``clock_gate``, ``sync_cell``, ``reset_sync``, ``sram_*``
     -
     - wrappers of the kit's clock gate, synchronizers and SRAMs

The receive samples enter at the north edge, pass an input register and one
pipeline register, and fan out to the four slices. Each slice writes the PSDU
of a frame into its own two-port buffer, and ``rx_stream`` reads the buffers
through their second port. A transmit frame goes from tx_axis into the
transmit buffer, its channel is resolved by the hop engine, a slice is tuned
to it for the clear-channel assessment, and the modulator then reads the
buffer and drives the converter.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - registers
   * - ``clk_bb``
     - 8.333 ns
     - 40 ns
     - all but the ring node and the ring half of the bridge
   * - ``clk_ring``
     - 50 ns
     - 40 ns
     - ring node and ring half of the bridge

The clocks are asynchronous in both modes. The only crossing is the ring
bridge: a four-phase request and acknowledge, each through a two-stage
synchronizer, with the request data held in ``clk_ring`` registers without
reset and the response held in ``clk_bb`` registers. Both directions are
bounded in the constraints to one period of the faster clock.

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its clock, bypassed in test mode. The ring domain also sees
``rst_bb_n`` through a synchronizer of its own, so that it can answer ring
accesses with ``BB_RESET`` and set ``RING_STATUS.bb_reset_seen``.

The minimum low time of either reset is 8 ``clk_ring`` cycles (400 ns). The
ring side takes at most 3 ``clk_ring`` cycles to see a ``clk_bb`` reset
(synchronizer plus one register) and one more to drop its request, so the
request is low before the ``clk_bb`` side leaves reset and no access is
replayed. In the other direction the ``clk_bb`` side sees a dropped request
within 3 ``clk_bb`` cycles. The 8-cycle figure leaves twice the margin of
the longest of these paths.

Hop engine and the transmit bound
---------------------------------

The transmit bound is 26 cycles from the tx_axis beat with ``tlast`` to
``synth_load``. Intake takes 2 cycles (input register, then the last buffer
write and the length), the transmit controller 1, and the hop engine 19, so
the design takes 22 and leaves 4 cycles of margin.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - arbitration (transmit, unicast listen, broadcast listen, table access,
       sweep), request register
   * - 1, 2
     - address into the five neighbor banks, record read
   * - 3
     - record registered at the banks; elapsed time, validity, first hash step
   * - 4 to 8
     - phase plus elapsed time, reciprocal of the dwell, product, quotient,
       remainder and correction, slot number
   * - 9 to 11
     - hash, two of the seven steps a cycle
   * - 12 to 14
     - both reductions by reciprocal, remainders, corrections, list entry
   * - 15, 16
     - mask and list words addressed together, read
   * - 17
     - exclusion bit, list byte, channel select
   * - 18
     - synthesizer word ``base + channel * step``, result registers
   * - 19
     - ``synth_load`` and the results to the allocator and transmit control

The stage count follows from the slow-corner cell delays. A two-input gate
at 1.08 V and 125 C with a fan-out of two takes 0.1 to 0.2 ns and a mux or
XOR about 0.25 ns, and a stage has about 6.5 ns after the uncertainty, the 5%
derate and the scan flip-flop's setup. One DH1CF step is a 32-bit subtraction
after an XOR, about 2.5 ns, so two fit a stage and the seven steps take
three stages with the first b and c steps moved ahead. A 41-by-32-bit product
needs a partial-product tree and a carry-propagate adder of 60 bits, which
take two stages.

The two divisions are multiplications by a reciprocal and one correction.
For a dividend ``x`` below 2^k and ``R = floor(2^k / n)``, the estimate
``floor(x * R / 2^k)`` is the true quotient or one less, because
``x * R / 2^k > x / n - x / 2^k > x / n - 1``. The slot uses ``k = 41`` with a
table of ``floor(2^41 / (1000 * dwell))`` for every dwell from 1 to 255, so the
remainder fits 19 bits. The reductions use ``k = 32`` with the plans'
reciprocals, clamped to ``2^32 - 1`` for a count of 1, so the remainder fits 10
bits. The reference model checks both exhaustively over every divisor.

The allocator's compare and commit is one cycle and is never multicycle,
because a second cycle would let two slices take one channel. Everything
that depends only on the slices' state is worked out in parallel with the
channel compare, so the loop is a 10-bit compare, an OR over four slices and
the take mux.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_nbr_bank0`` to ``u_nbr_bank4``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - neighbor table, 32 bits of each 160-bit record per bank
   * - ``u_plan_mask``, ``u_plan_list``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - exclusion masks, allowed-channel lists
   * - ``u_rx_buf0`` to ``u_rx_buf3``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - receive PSDU, one per slice
   * - ``u_tx_buf``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - transmit PSDU

The macro area is 1.182 mm2. At the slow corner the macros' clock-to-output
is 6.4 to 6.7 ns, about 7.0 ns with 5% derate, against 8.083 ns of period
after the setup uncertainty. Every read output therefore goes into a
flip-flop of its wrapper with no logic in between, and that flip-flop must
sit at the macro's pins: the 1 ns left covers the flip-flop's setup and a
short wire only. Reads take two cycles as a result, which the hop pipeline
and ``rx_stream`` plan for.

Size
----

The first synthesis of the whole RTL, with four slices, gave 61,224 cells, of
which 9,727 are flip-flops, and 0.96 mm2 of cells (1.10 mm2 with scan
flip-flops). The plan
expected 32,000 cells. The excess is in the hop engine (about 20,000 cells:
the 41-by-32-bit slot product, the two 32-bit reductions and the reciprocal
table), the register map (1,281 flip-flops, of which 688 hold the four plans)
and the slices' decimators. Four slices are kept although three would come
nearer 32,000 cells, because the requirements list four receive buffers and
twelve macros. The count is within the specification's bar of 64,000 cells.

Ports and pins
--------------

Every stream and the synthesizer control leave on the north edge, the ring
enters on the west edge and leaves on the east edge. The order, written and
frozen with the RTL in ``flow/pin_order.tcl``, follows the data flow of the
floorplan from west to east: ``synth_word`` and ``synth_load`` above the
neighbor banks, the dac outputs above the modulator, ``clk_bb`` and
``rst_bb_n``, the adc inputs above the slices, then ``tx_axis`` and
``rx_axis`` above the receive buffers. The scan ports sit in the macro
channels of the west (inputs) and east (outputs) edges.

.. list-table::
   :header-rows: 1

   * - interface
     - budget
     - driver
     - load
     - reason
   * - converter streams
     - 3.3 ns
     - sg13g2_buf_2
     - 5 fF
     - the converter interface abuts the block
   * - host streams
     - 4.2 ns
     - sg13g2_buf_4
     - 20 fF
     - the host bridge sits about 150 um away across a channel
   * - synthesizer
     - 4.5 ns
     - (output)
     - 50 fF
     - the analog front end is at the far side of the die
   * - ring
     - 20 ns of 50
     - sg13g2_buf_4
     - 30 fF
     - the neighboring ring nodes are other blocks of the die
   * - scan
     - 2 ns (func), 10 ns (shift)
     - sg13g2_buf_4
     - 10 fF
     - the chip's scan routing

Every port is registered at the block's edge with two exceptions. An AXI4
stream master cannot register ``tready``, since it would then send a beat
twice, so ``rx_axis_tready`` loads the output registers through one gate and
has 4 ns of slack behind its 4.2 ns budget. The ring node reads bit 7 of the
command byte from ``ring_in_data`` to decide in time whether a packet is
forwarded, with 30 ns left after the 20 ns budget.

Floorplan
---------

The core area is the cell area of the scan-inserted netlist plus the macro
area, divided by the starting utilization of 46%, as a rectangle twice as wide
as high with the long edge north. The floorplan script derives it from the
netlist. For the first synthesis (1.097 mm2 of cells with scan flip-flops and
1.182 mm2 of macros) that is 3,152.64 by 1,576.26 um. The die adds a 10 um
margin for the pins. The block has no power ring, since the chip's grid
reaches its TopMetal1 straps from above.

Every SRAM blocks Metal1 to Metal4 and has its pins on one long edge, the
bottom one in the macro's own orientation. The macros are therefore placed
mirrored about the x axis (MX), so that every pin edge faces north into a
channel, and no signal needs to cross a macro north to south.

- West column: ``u_nbr_bank0`` to ``u_nbr_bank4`` stacked from the south-west
  corner with 45 um channels between them that open east, so the 160-bit
  record read stays on the west side next to the hop engine.
- South row, west of centre: ``u_plan_list`` above ``u_plan_mask``, next to
  the hop engine's plan-read stage.
- South row, east of centre: ``u_tx_buf``, under the modulator.
- East column: ``u_rx_buf0`` to ``u_rx_buf3`` stacked from the south-east corner,
  with channels that open west to the slices' frame writers and to
  ``rx_stream``.
- Centre: the slices under the converter pins, the allocator and slot timer
  between the hop engine and the slices.

Each macro has a 10 um placement halo. The sample bus stays in the north
centre, the neighbor read on the west and the buffer traffic on the east.

Power
-----

The grid has Metal1 rails on every row, Metal5 straps running east and west,
and TopMetal1 straps running north and south, which carry the block's supply
pins. TopMetal2 is left to the chip. Over the macros a macro grid of Metal5
straps crosses the SRAMs' VDD!, VDDARRAY! and VSS! pins on Metal4. The core
Metal5 straps are 2 um wide at a 75.6 um pitch, about 3% of the layer, and the
macro grid's at 30.24 um, which still leaves 90% of the Metal5 tracks over a
macro free for the signals that cross it east and west. The TopMetal1 straps
are 2.2 um wide at a 75.6 um pitch.

The static IR drop limit is 2% per rail. The block is fed only where the
chip's TopMetal2 rails cross its TopMetal1 straps, so the chip must run its
TopMetal2 rails east and west over the block at the positions below. Each
rail crosses all 42 straps of its net, which gives 168 feed points a net. The
drop analysis in sign-off uses exactly these points.

========  =====================================  ==================================
Net       TopMetal1 strap centres (x, um)        TopMetal2 rail centres (y, um)
========  =====================================  ==================================
VDD       61.48 + 75.6 k, k = 0 to 41            170, 530, 890, 1250
VSS       23.68 + 75.6 k, k = 0 to 41            350, 710, 1070, 1430
========  =====================================  ==================================

Coordinates are from the die's lower left corner. The block itself draws
nothing on TopMetal2.

Clocks and scan
---------------

``clk_bb`` has one tree. Integrated clock gates (sg13g2_slgcp_1, with its test
enable on ``scan_en``) gate each slice, the hop pipeline, the modulator and
``rx_stream``. ``clk_ring`` has a small tree of its own. The SRAM clock pins
may be clocked early, since their read paths are the longest in the design.
The constraints limit slew on every pin to 1 ns and set no separate limit on
clock paths, so clock slew is judged by the sign-off command's electrical and
clock checks alone.

Scan is full: every flip-flop but the first stage of each synchronizer is a
scan flip-flop. Chains never mix the clocks: chains 0 to 6 are on ``clk_bb`` and
chain 7 on ``clk_ring``. With 9,591 scan flip-flops on ``clk_bb`` the seven chains are
1,370 or 1,371 long, which at 25 MHz shift in 55 us. The ``clk_ring`` chain
holds 147.

Allowances for the later changes
--------------------------------

Both planned changes touch separate modules, ``slice_allocator`` and
``cca_decision``, whose names stay stable. The allocator loop must keep 15% of
the period (1.25 ns) as setup slack at the slow corner after routing, and both
units keep free placement room around them. The carrier-sense select is bit
16 of ``CCA_CTRL``, a reserved bit that reads 0 in a register whose write
decode exists.

The room is measured in the box around each unit's registers, grown by 20 um,
as the row area that no cell but fill occupies. The allocator change adds
about 60 gates and a hold flag for each slice (about 60 x 10 um2 plus four scan
flip-flops of 64 um2, near 900 um2), and the carrier-sense change about 40
gates (near 400 um2). Twice that is required, 2,000 um2 around
``slice_allocator`` and 1,000 um2 around ``cca_decision``, so that the changed
cells can be placed next to their logic while at most 300 cells move.
New flip-flops join existing clock leaves. The tree is built in clusters of
8, the kit's fanout limit, so a leaf can take a new flip-flop only where it
drives fewer than 8 pins. A leaf counts for a unit when one of its flip-flops
lies in the unit's box, its slew at the slow corner is at most 0.15 ns and
the arrival at its flip-flops lies inside the spread of every ``clk_bb``
register's arrival, so that the new flip-flop widens neither. At least 4
such leaves are required for ``slice_allocator`` and 2 for ``cca_decision``.

``make check-eco-room`` measures these allowances on the finished layout.

Timing repair on the routed database
------------------------------------

The stage ``route_eco`` follows detailed routing. It times the routed database
on the parasitics that detailed routing extracted. Where no setup or hold
slack is negative it keeps the database unchanged. Otherwise it repairs setup
and then hold with the placed cells locked, takes the wires off every net whose
pins changed or moved, and routes those nets again on the incremental global
routes. The margins can be raised through ``ECO_SETUP_MARGIN`` and
``ECO_HOLD_MARGIN``.

Hand-off views
--------------

``make views`` writes the views for the chip into ``build/wisun_bb/views``:
the GDS, the routed netlist, the abstract (LEF), parasitics (SPEF), a timing
model (Liberty) for the slow and the fast corner, and the constraints. Each
timing model is written in a session that has only its own corner loaded,
from ``constraints/views.sdc``, which holds the clocks, the functional case
analysis and the crossings but no port driver, load or budget, since those
belong to the chip. The SPEF comes from the kit's extraction rules.

Engineering changes
-------------------

Two functional changes follow the freeze, each made by a script on the routed
database and proved equivalent to the RTL with the change. ECO A (the preamble
hold, revision A) applies to the base, and ECO B (carrier-sense CCA,
revision B) to the result of ECO A. Both behaviours are specified in the
interface description, section Revisions, and modelled with a revision
argument in ``model/alloc_model.py`` and ``model/cca_model.py``. The macros,
pins, clock tree and placement of the untouched instances stay as routed. Each
ECO may add cells and move at most 300 existing instances, and its new flops
join existing clock leaves and scan chains.

ECO A: preamble hold
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``slice_allocator``
     - New register ``held[3:0]``, cleared by ``rst_n``. ``fresh[k] = slice_preamble[k] & ~slice_retune[k]``
       and ``protect[k] = held[k] | fresh[k]``. The broadcast candidate becomes
       ``victim_bc[k] = free_after_uc[k] & ~protect[k]``, and ``u_victim_bc`` no longer sees the
       same candidates as ``u_free_after_uc``. The next hold is the AND of ``fresh[k]``, ``~take[k]``
       and the OR of the three D inputs of ``slice_uses[k]``, and the register leaves the allocator as
       ``slice_held``.
   * - ``config_registers``
     - New input ``slice_held``, read as bit 14 of ``SLICE_STATE``.
   * - ``wisun_bb``
     - ``slice_held`` from the allocator to the register file.

The new term of the allocator's loop is ``protect`` in the broadcast
candidate. It comes from registers only (``held``, ``slice_retune`` and the
slices' ``preamble_seen``), so it is worked out beside the channel compare, as
the other candidates are, and adds two gate levels (``fresh``, then the merge
into the candidate) ahead of the unchanged victim choice. The next hold adds
two levels (an OR3 and an AND3) after the D inputs of ``slice_uses``, which
are endpoints of the loop already. The commit stays one cycle.

At the slow corner a level costs 0.15 to 0.25 ns with its wire, so either path
grows by about 0.5 ns. The routed base keeps +2.734 ns into the allocator's
registers (``slice_channel[29]`` to ``rejected``) and +2.352 ns out of them
(``slice_uses[2]`` to the energy sum of slice 0), against a floor of 1.25 ns.
That leaves 1.48 ns for the new term on the way in and 1.10 ns on the way out.
The reports come from the framers' ``preamble_seen`` registers, 130 to 200 um
east of the allocator's registers, and the new ``held`` output reaches
``cfg_rdata[14]`` at the west edge of the allocator's box through a 4-to-1
select.

In the base, ``u_victim_bc`` and ``u_free_after_uc`` pick the lowest index
from the same candidates, and synthesis may have merged them. The ECO must
therefore build the broadcast choice anew from the new candidates and must not
gate the shared candidate nets, which would change unicast moves too.

.. list-table::
   :header-rows: 1

   * - ECO A logic
     - gates
   * - ``fresh``, four slices
     - 4
   * - protected broadcast candidates, four slices
     - 8
   * - broadcast victim choice (quiet pick, lowest pick, select)
     - about 20
   * - next hold, four slices
     - 8
   * - ``SLICE_STATE.held`` read term
     - 4
   * - total, against the budget of about 60 gates and a flop per slice
     - about 44 gates and 4 flops, near 700 um2

ECO B: carrier-sense CCA
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``config_registers``
     - ``settings.cca_carrier_sense`` written from bit 16 of ``CCA_CTRL`` with the existing write
       decode of the threshold, read back in bit 16, and passed on in ``config_bb`` instead of 0.
       Reset 0.
   * - ``cca_decision``
     - New inputs ``receiving``, ``cca_flag`` (``slice_uses[k][USE_CCA]``) and ``retune``. New register
       ``heard[3:0]``, cleared by ``rst_n``. ``carrier[k] = (preamble_seen[k] | receiving[k]) & ~retune[k]``,
       ``seen[k] = heard[k] | carrier[k]``, next ``heard[k] = cca_flag[k] & seen[k]``, next
       ``busy[k] = (energy[k] > threshold) & (seen[k] | ~carrier_sense)``.
   * - ``wisun_bb``
     - ``slice_receiving``, the CCA flags and ``slice_retune`` to ``cca_decision``.

The reserved bit has no register in the routed base, since synthesis removed
``settings.cca_carrier_sense`` as a constant, and bit 16 of the read data is
0 for ``CCA_CTRL``. ECO B therefore adds a flop and its write select in
``config_registers`` next to the threshold's flops (``settings[41]`` to
``settings[56]``, which lie inside the allocator's box), and an AND-OR term in
front of ``cfg_rdata[16]``. The busy registers gain one level after the
16-bit compare. Their slack is not recorded for the base, so the ECO run
reports it before and after the change. The record's paths are short.

.. list-table::
   :header-rows: 1

   * - ECO B logic
     - gates
   * - ``carrier``, four slices
     - 8
   * - next ``heard``, four slices
     - 8
   * - busy with the select, four slices and one inverter
     - 9
   * - ``CCA_CTRL`` bit 16 write select and read term
     - 3 to 6
   * - total, against the budget of about 40 gates
     - about 30 gates and 5 flops, near 620 um2

The budget names no flop for ECO B. The four record flops are needed because
a preamble seen early in the window ends before the result is taken, and the
fifth is the register bit.

Physical plan
~~~~~~~~~~~~~

Each script starts from the routed database of the revision before it and
ends with a routed, extracted database and a netlist, in this order:

1. Take out the fill cells in the boxes around the changed logic. Fill cells
   are put back at the end and do not count as moved instances.
2. Add the new cells and connect them as the changed RTL does, and name each
   new register as synthesis names the RTL register, so that the equivalence
   check pairs the registers by name.
3. Place the new cells in free rows next to the cells they connect to, with
   every existing instance locked. ECO A's cells go near the use-flag
   registers of the allocator (about x 1,490 to 1,560 um, y 650 to 700 um),
   ECO B's record and busy cells inside the box of ``cca_decision``'s
   registers, and its register bit near the threshold's flops. Free row area
   is 110,494 um2 around ``slice_allocator`` and 6,990 um2 around
   ``cca_decision``, more than ten times the need of either ECO.
4. Move existing instances only where a new cell finds no site. The script
   counts every instance whose location or orientation differs from the
   starting database, fill excepted, and stops when the count exceeds 300.
5. Join each new flop to an existing clock leaf. The tree was built in
   clusters of 8, and the kit's fanout limit of 8 binds clock nets, so a leaf
   takes a new flop only while it has 7 sinks or fewer. The leaf must come
   straight from ``clk_bb`` without a clock gate, since a slice's gated leaf
   stops with the slice. The routed base has 140 leaf nets whose drivers lie
   within 50 um of ``slice_allocator``'s cells, with 187 free sink slots, and
   23 near ``cca_decision``, with 50. Near ``cca_decision`` most of these are
   the slices' gated leaves, but its own leaf (``clknet_leaf_184_clk_bb``)
   drives three of its four registers and has 5 free slots for the four
   record flops.
6. Insert each new flop into a scan chain between two neighbouring flops of
   that chain, never at an end, and write the new lengths into
   ``scan_chains.rpt``. The checks of the routed layout keep the chains of
   ``clk_bb`` within one flop of each other, and the scan shift derives the
   lengths as an equal split of the ``clk_bb`` flops. ECO A (9,591 to 9,595
   flops) must therefore add one flop each to chains 1, 2, 4 and 5, and ECO B
   (to 9,600) one each to chains 0, 2, 3, 4 and 6. The allocator's registers
   lie in chains 3, 4 and 5 and those of ``cca_decision`` in 3 and 4, so up to
   three scan connections per ECO run to another strip, the longest about
   550 um. The 40 ns shift period carries them.
7. Route the touched nets incrementally. These are the new nets and every
   net that gained or lost a pin (the reports, ``slice_retune``, the use
   flags' D inputs, the read data bits, the write decode, the joined clock
   leaves and the scan connections). No other clock net is routed again.
8. Time the result at every corner and repair setup and hold with the placed
   cells locked, as the ``route_eco`` stage does. Hold needs care at the
   joined leaves, because a new sink adds some latency to its leaf and the
   base keeps only +0.038 ns of hold at the fast corner.
9. Prove the netlist of the result equal to the RTL of its revision, with the
   scan outputs removed and ``scan_en`` held at 0, by the equivalence check
   that ``make equiv`` runs. Then run the project's own checks of the layout
   and the sign-off command again, with benches for the revision.

The benches change with the revisions. The allocator's unit bench reads the
hold as a 17th field of the vectors that ``model/alloc_model.py --revision A``
writes, the ring unit bench takes bit 16 of ``CCA_CTRL`` as RW in revision B,
and ``cca_decision`` gets vectors from ``model/cca_model.py``.

Cases the plan must survive
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - what must hold
     - checked by
   * - one-cycle loop with the protection term
     - at least 1.25 ns of slow setup slack into and out of the allocator's registers, ``held`` included, and one commit a cycle
     - the allowance check of ``make check-eco-room`` on the ECO database, the bench's ``ALLOC_STAT.commit_cycles``
   * - hold against the use flags
     - a broadcast result reuses a held slice on its channel, the hold ends at the edge that clears the last flag, a unicast move retunes the held slice, and no hold is taken from the report of a retune cycle
     - ``model/alloc_model.py --revision A``, the allocator's unit bench on its vectors
   * - hold against a CCA in progress
     - a broadcast result never preempts a slice with the CCA flag, a CCA may preempt a held slice and ends its hold, and a CCA that reuses a held slice keeps the hold and, in revision B, counts its report from cycle C + 1
     - both models, the allocator's unit bench
   * - carrier-sense window against a retune
     - the retune cycle after the commit is left out, a reused slice counts from cycle C + 1, and a record never outlives its CCA flag
     - ``model/cca_model.py --revision B``
   * - a reset in the middle of a hold or a window
     - ``rst_bb_n`` clears ``held``, ``heard`` and ``carrier_sense`` at once, and ``rst_ring_n`` leaves them
     - the four-state reset check and the bench's reset runs on the changed RTL
   * - clock leaves joined
     - at most 8 sinks a leaf, no new flop behind a clock gate, clock slew and skew within the limits, no hold miss at the fast corner
     - the sign-off clock, electrical and slack checks
   * - scan chains joined
     - chain lengths as derived (1,370 and 1,371 after ECO A, 1,371 and 1,372 after ECO B), every flop in a chain, the shift from X through every chain
     - ``make check-final``, ``make scan-shift``
   * - 300 moved instances
     - the script's count against its starting database, fill excepted
     - the script's report, stopping above 300
   * - equivalence
     - every output and register next state equal to the RTL of the revision, and with ``carrier_sense`` at 0 the CCA decision equal to the base's
     - the equivalence check and the sign-off's RTL check
