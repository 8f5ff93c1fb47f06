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
accesses with ``BB_RESET`` and set ``RING_STATUS.bb_reset_seen``. That view
is asserted asynchronously too, so the ring bridge and the ring node each take
it through a two-stage synchronizer of their own before any logic decides on
it, and nothing else samples a reset synchronizer's output but reset pins
(``make check-reset-capture``, which sign-off's crossing check does not
replace: it ends a reset at the synchronizers' clear pins).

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

Power grid
----------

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
chain 7 on ``clk_ring``. With 9,590 scan flip-flops on ``clk_bb`` the seven chains are
1,370 long, which at 25 MHz shift in 55 us (1,381 or 1,382 with the spare
flip-flops, see Spare cells). The ``clk_ring`` chain holds 148.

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
on the parasitics that detailed routing extracted. Where no setup slack is
negative and no hold slack is below 0.03 ns it keeps the database unchanged.
Otherwise it repairs setup and then hold with the placed cells locked, takes
the wires off every net whose pins changed or moved, and routes those nets
again on the incremental global routes. The hold margin keeps room for an
ECO's rerouting: on the spared base, which had kept 17 ps at an SRAM pin
without it, ECO A's rerouting took 19 ps there, and ECO A's repair then
added 22 buffers for that one miss. The margins can be set through
``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN``.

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
       ``victim_bc[k] = free_after_uc[k] & ~protect[k]``, and it is the broadcast choice of rule 3 itself,
       so ``u_victim_bc`` goes. The next hold is ``fresh[k] & ~take[k] & (uses_next[k] != 0)``, where
       ``uses_next[k]`` is the D input of ``slice_uses[k]`` and ``take[k]`` is the net that loads slice k
       with a channel by rule 2 or 3 and sets ``slice_retune[k]``. A slice that gains a flag by rule 1 is not
       in ``take`` and keeps its hold. The register leaves the allocator as ``slice_held``.
   * - ``config_registers``
     - New input ``slice_held``, read as bit 14 of ``SLICE_STATE``.
   * - ``wisun_bb``
     - ``slice_held`` from the allocator to the register file.

The broadcast choice needs no pick, because ``victim_bc`` is one-hot or empty
whenever rule 3 can use it. A broadcast result reaches rule 3 only when no
slice is free, so every slice has a frame in progress or a flag. A candidate
has no frame in progress and neither the broadcast nor the CCA flag, so it
holds the unicast flag alone. Every unicast result clears the unicast flag
wherever it is set and gives it to one slice at most (the one slice on its
channel, or the slice it takes), and no other event sets the flag, so at most
one slice holds it from reset on. The reference model checks both statements
in its random runs.

When ``victim_bc`` is empty the fallback is empty, so ``take`` and the grant
are empty and the result is rejected. The OR of ``victim_bc`` is therefore
what enables rule 3 for a broadcast result and feeds ``rejected``, and no
slice is loaded, so an empty choice never reads as slice 0. In the base
``u_victim_bc`` and ``u_free_after_uc`` see the same candidates, and synthesis
may have merged their nets. The ECO must not gate those shared nets, which
would change unicast moves too. It takes every net whose function changes
from the synthesized netlist of the patched RTL (``rejected``, ``committed``
and ``cca_ok`` among them), and the equivalence check proves the result.

The new terms sit beside the loop as the base's victim choice did. The reports
come from the framers' ``preamble_seen`` registers, 130 to 200 um east of the
allocator's registers. From them the new path passes ``fresh`` and the
candidate (two levels) into the fallback select, where the base's path from
the same registers passed the quiet candidate, the two levels of the lowest
pick and the pick's select (four levels). The ``held`` registers reach the
candidate in two levels over a short wire. Neither path is longer than the
base's path from the reports through the pick. The next hold adds two levels
(an OR3 and an AND3) after the D inputs of ``slice_uses``, which are endpoints
of the loop already. The new output ``held`` reaches ``cfg_rdata[14]`` at the
west edge of the allocator's box through a 4-to-1 select. The commit stays one
cycle.

At the slow corner a level costs 0.15 to 0.25 ns with its wire. The routed base
keeps +2.734 ns into the allocator's registers (``slice_channel[29]`` to
``rejected``) and +2.352 ns out of them (``slice_uses[2]`` to the energy sum of
slice 0), against a floor of 1.25 ns. The next hold's two levels therefore
leave about 1.0 ns above the floor. Each path below must keep at least 1.25 ns
of setup slack at the slow corner, and the allowance check must report the
worst path of each, by name, on the routed base and on both ECO databases.

.. list-table::
   :header-rows: 1

   * - path
     - from
     - to
   * - report into the loop
     - ``g_slice[k].u_demod_slice.u_framer.preamble_seen``
     - ``u_slice_allocator``: ``slice_channel``, ``slice_uses``, ``slice_retune``, ``rejected``, ``held``
   * - hold into the loop
     - ``u_slice_allocator.held[k]``
     - the same registers
   * - loop into the hold
     - ``u_hop_engine``: ``res_valid``, ``res_use``, ``txr_channel``, and ``u_slice_allocator``:
       ``slice_channel``, ``slice_uses``, ``slice_retune``, ``held``
     - ``u_slice_allocator.held[k]``
   * - hold read
     - ``u_slice_allocator.held[k]``
     - ``u_config_registers.cfg_rdata[14]``

.. list-table::
   :header-rows: 1

   * - ECO A logic
     - gates
   * - ``fresh``, four slices
     - 4
   * - protected broadcast candidates, four slices
     - 4
   * - broadcast choice
     - none, ``victim_bc`` is used as it is
   * - next hold, four slices
     - 8
   * - ``SLICE_STATE.held`` read term
     - 4
   * - total, against the budget of about 60 gates and a flop per slice
     - about 20 gates and 4 flops

Synthesis of the changed allocator and register file alone gives 22 cells
more than the base's, 4 flops and 18 gates, and 362 um2 with plain flops
(about 420 um2 with scan flops). Synthesis of the whole block gives 296 cells
more, because it restructures and buffers unrelated logic differently, so the
budget is judged on the modules.

ECO B: carrier-sense CCA
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``config_registers``
     - ``settings.cca_carrier_sense`` written from bit 16 of ``CCA_CTRL`` with the existing write decode of the
       threshold, read back in bit 16, and passed on in ``config_bb`` instead of 0. Reset 0.
   * - ``cca_decision``
     - New inputs ``cca_flag`` (``slice_uses[k][USE_CCA]``) and ``retune`` (``slice_retune``). New register
       ``heard``, cleared by ``rst_n``. ``carrier[k] = preamble_seen[k] & ~retune[k]``,
       ``seen[k] = cca_flag[k] & (heard | carrier[k])``, next ``heard`` is the OR of ``seen[3:0]``, next
       ``busy[k] = (energy[k] > threshold) & (~carrier_sense | seen[k])``.
   * - ``wisun_bb``
     - The CCA flags and ``slice_retune`` to ``cca_decision``.

A frame in progress is no carrier, so ``slice_receiving`` does not reach
``cca_decision``. The CCA flag gates the carrier term of every busy register.
The flag is 0 up to and including cycle C, so no report of cycle C or before
reaches the decision, even when the window is empty.

One record serves the four slices, because at most one slice holds the CCA
flag. The transmit holds one frame, its CCA result sets the flag of one slice,
and ``cca_release`` clears it in the cycle after the transmit takes the result.
The next commit of a CCA result comes at least 22 cycles later, the intake,
transmit control and hop engine of the next frame, while ``heard`` drops one
cycle after the last flag. Every window therefore starts with an empty record,
and a record in the cycle after its flag dropped turns no busy flag, since the
flag gates it. With the gate, every busy register equals that of a design with
a record per slice, which the reference model checks over random windows.

The reserved bit has no register in the routed base, since synthesis removed
``settings.cca_carrier_sense`` as a constant, and bit 16 of the read data is
0 for ``CCA_CTRL``. ECO B therefore adds a flop and its write select in
``config_registers`` next to the threshold's flops (``settings[41]`` to
``settings[56]``, which lie inside the allocator's box), and an AND-OR term in
front of ``cfg_rdata[16]``. The busy registers gain one level after the
16-bit compare. Their slack is not recorded for the base, so the ECO run
reports it before and after the change. The record's paths have two or three
levels.

ECO B also loads the CCA flags (``slice_uses[2]``, ``[5]``, ``[8]`` and
``[11]``) with one gate input each. ``slice_uses[2]``, the CCA flag of slice 0,
starts the allocator's worst outgoing path (+2.352 ns, 1.10 ns above the
floor). The ``seen`` gates are therefore placed next to the allocator's use
flags, so that the added load is a gate input and a short wire, an estimated
0.05 ns at most. The allowance check runs on both ECO databases.

.. list-table::
   :header-rows: 1

   * - ECO B logic
     - gates
   * - ``carrier``, four slices
     - 4
   * - ``seen``, four slices
     - 8
   * - next ``heard``
     - 1 or 2
   * - busy with the select, four slices and one inverter
     - 5
   * - ``CCA_CTRL`` bit 16 write select and read term
     - 3
   * - total, against the budget of about 40 gates
     - about 22 gates and 2 flops

ECO B needs two flops, the record and the register bit. The budget names none,
but the record cannot be left out, because a preamble seen early in the window
ends before the result is taken. Synthesis of ``cca_decision`` alone gives 9
gates and 1 flop more than the base's (141 um2). The register file alone
differs by 19 cells and 1 flop (232 um2), most of them a different buffering of
its read select, since the bit itself needs only its flop, the write select and
the read term. Synthesis of the whole block gives 245 cells fewer than that of
revision A.

Room
~~~~

The room required by the allowances (2,000 um2 around ``slice_allocator`` and
1,000 um2 around ``cca_decision``) is twice an early estimate. From the
figures above, the allocator's box takes ECO A (about 420 um2) and the
register bit of ECO B (about 100 um2), and ``cca_decision``'s box takes the
rest of ECO B (about 160 um2). Twice these needs is about 1,040 and 320 um2,
within the allowances. A netlist difference that copies the whole cone of
every register whose next state changes adds far more, 217 gates for ECO A
(1,838 um2) and 103 for ECO B (867 um2) in a first trial, because synthesis of
the changed RTL restructures those cones. That still fits in the free row area
of the routed base, 110,494 um2 around ``slice_allocator`` and 6,990 um2
around ``cca_decision``, but it exceeds the gate budgets, so step 2 below
keeps the existing cones and adds gates at the points where the change
enters them.

Physical plan
~~~~~~~~~~~~~

These are the steps of ECO A and of today's ECO B, which changes every layer.
ECO B in the second stepping, which must change only metal and vias, follows
its own steps instead (see Spare cells). Each script starts from the routed
database of the revision before it and ends with a routed, extracted database
and a netlist, in this order:

1. Take out every fill cell. Fill cells are put back at the end and do not
   count as moved instances.
2. Add the new cells and connect them as the changed RTL does, and name each
   new register as synthesis names the RTL register, so that the equivalence
   check pairs the registers by name. The existing cones stay. For ECO A,
   the base's nets that carry the old load select (``take``) of each slice
   take the new select, and behind them the channel, use-flag and report
   registers keep their gates. The new select is the old one where the
   result does not go to a broadcast victim, and ``victim_bc`` where it
   does: one choice gate for slices 1 to 3, and for slice 0, whose cone
   builds the terms that the others share, a copy of that cone (12 gates).
   Bit 14 of the read data is a copy of its cone (13 gates) that reuses the
   base's nets of equal function. For ECO B, each busy register's new cone
   reuses the base's energy compare and adds two or three gates, and bit 16
   of the read data is the old read with one choice gate. Each choice gate is
   proved equal to the changed netlist before it is taken (see
   ``runs/eco_runs.rst``). A choice gate reads the old select from the net
   that old logic drives, or from its complement through a new inverter, and
   never from a buffer or inverter behind that net, which moves to the new
   select with the other loads. While the selects' cones are built, no net
   whose function the moved loads change is reused.
3. Place the new cells in free rows next to the cells they connect to, with
   every existing instance locked. ECO A's cells go near the use-flag
   registers of the allocator (about x 1,490 to 1,560 um, y 650 to 700 um),
   ECO B's record and busy cells inside the box of ``cca_decision``'s
   registers, its ``seen`` gates next to the allocator's use flags, and its
   register bit near the threshold's flops. The free row area (see Room) is
   far more than either ECO needs.
4. Mend fanout, slew and capacitance on the nets that the change touched;
   every other net met its limits in the routed base. Move existing
   instances only where a new cell finds no site. The script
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
   drives three of its four registers and has 5 free slots, of which the
   record takes one.
6. Insert each new flop into a scan chain between two neighbouring flops of
   that chain, never at an end, and write the new lengths into
   ``scan_chains.rpt``. The checks of the routed layout keep the chains of
   ``clk_bb`` within one flop of each other, and the scan shift derives the
   lengths as an equal split of the ``clk_bb`` flops. The script therefore
   traces the chains of its starting database and gives each new flop to a
   chain that the equal split makes one longer, after the nearest flop of that
   chain. The RTL synthesizes to 9,745 registers, which are 9,590 scan flops
   on ``clk_bb``, 148 on ``clk_ring`` and the 7 first synchronizer stages (the
   first synthesis had 9,727, from an earlier RTL). ECO A takes ``clk_bb`` to
   9,594 flops (chains of 1,370 and 1,371) and ECO B to 9,596 (chains of 1,370
   and 1,371). A new flop can still join a chain whose nearest flop lies in
   another strip: on the current base ECO A's ``held[3]`` joins chain 0
   621 um away. The script times and repairs in functional
   mode only, where ``scan_en`` is held at 0, so it neither times such a scan
   wire in shift mode nor buffers it. The revision's sign-off run judges it,
   since it times the shift mode at both corners and checks slew and
   capacitance on every net.
7. Route the touched nets incrementally. These are the new nets and every
   net that gained or lost a pin (the reports, ``slice_retune``, the use
   flags' D inputs and the CCA flags, the read data bits, the write decode,
   the joined clock leaves and the scan connections). No other clock net is
   routed again.
8. Time the result at every corner in functional mode and repair setup and
   hold with the placed cells locked, as the ``route_eco`` stage does. Hold
   needs care at the joined leaves, because a new sink adds some latency to
   its leaf and the base keeps only +0.038 ns of hold at the fast corner.
9. Prove the netlist of the result equal to the RTL of its revision, with the
   scan outputs removed and ``scan_en`` held at 0, by the equivalence check
   that ``make equiv`` runs. Then run the project's own checks of the layout
   and the sign-off command again, with benches for the revision.

Revision B with ``carrier_sense`` held at 0 is compared with revision A, not
with the base. The holds of revision A change which slice a later CCA reuses,
so the energy and the decision of the base differ cycle for cycle even with
the bit at 0.

Unit testbenches of the revisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patches ``eco/eco_a.patch`` and ``eco/eco_b.patch`` change the unit
testbenches together with the RTL, and ``make eco_a-src`` or ``make
eco_b-src`` writes the patched copy to ``build/eco_a/src`` or
``build/eco_b/src``. You run the unit benches of a revision in its copy, for
example ``make -C build/eco_a/src -f $PWD/Makefile -I $PWD
BUILD=$PWD/build/eco_a/unit_run unit``.

.. list-table::
   :header-rows: 1

   * - revision
     - testbench
     - vectors and checks
   * - A
     - ``slice_allocator_tb``
     - ``tests/cases/alloc_vectors_a.txt`` from ``model/alloc_model.py --revision A``: the directed cases of
       the model's hold test, each after a reset line at which the bench asserts ``rst_n`` and sees every flag
       and hold drop without a clock edge, then 4,000 random cycles, with the hold as the 17th field
   * - A
     - ``ring_tb``
     - ``SLICE_STATE.held`` in bit 14
   * - B
     - ``cca_decision_tb``
     - ``tests/cases/cca_vectors_b.txt`` from ``model/cca_model.py --revision B``: 4,000 random cycles with
       one CCA window at a time, a reset every 1,000 cycles, and the record as the last field
   * - B
     - ``ring_tb``
     - ``CCA_CTRL.carrier_sense`` RW, in ``config_bb``, cleared by ``rst_bb_n`` and kept through
       ``rst_ring_n``

Before a bench runs, ``tests/unit/units.mk`` of the revision writes its
vectors again from the model and stops when they differ from the stored ones.

Cases the plan must survive
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rows on joined leaves, joined chains and moved instances hold for ECO A
and today's ECO B. The metal-only ECO B of the second stepping has its own
cases (see Spare cells).

.. list-table::
   :header-rows: 1

   * - case
     - what must hold
     - checked by
   * - one-cycle loop with the protection term
     - at least 1.25 ns of slow setup slack on each named path of ECO A, and into and out of the allocator's registers, ``held`` included, and one commit a cycle
     - the allowance check of ``make check-eco-room`` on both ECO databases, the bench's ``ALLOC_STAT.commit_cycles``
   * - every broadcast candidate protected
     - the result is rejected and counted, and no slice changes, a slice with the CCA flag included
     - ``model/alloc_model.py --revision A``, the allocator's unit bench on its vectors
   * - hold against the use flags
     - a broadcast or unicast result reuses a held slice on its channel and keeps the hold, the hold ends at the edge that clears the last flag, a unicast move retunes the held slice, and no hold is taken from the report of a retune cycle
     - ``model/alloc_model.py --revision A``, the allocator's unit bench on its vectors
   * - end of a report
     - broadcast results in the first and second cycle after an SFD, a timeout and a frame dropped at its SFD, and after a frame dropped at its PHR, a long report and reports of one bit (``sfd_timeout`` at 0)
     - ``model/alloc_model.py --revision A``, the allocator's unit bench on its vectors
   * - hold against a CCA in progress
     - a broadcast result never preempts a slice with the CCA flag, a CCA may preempt a held slice and ends its hold, and a CCA that reuses a held slice keeps the hold and, in revision B, counts its report from cycle C + 1
     - both models, the allocator's unit bench
   * - carrier-sense window against a retune
     - the retune cycle after the commit is left out, a reused slice counts from cycle C + 1, no report of cycle C or before counts, also in an empty window, a frame in progress alone is clear, and a record turns no busy flag once its CCA flag has dropped
     - ``model/cca_model.py --revision B``, the unit bench of ``cca_decision`` on its vectors
   * - one record for every slice
     - every busy register equal to that of a record per slice, with one CCA window at a time
     - ``model/cca_model.py --revision B``
   * - a reset in the middle of a hold or a window
     - ``rst_bb_n`` clears ``held``, ``heard`` and ``carrier_sense`` at once, and ``rst_ring_n`` leaves them
     - the unit benches' reset lines and the ring bench, the four-state reset check and the bench's reset runs on the changed RTL, and the revision sign-off's gate-level runs of the bench on each ECO netlist
   * - clock leaves joined
     - at most 8 sinks a leaf, no new flop behind a clock gate, clock slew and skew within the limits, no hold miss at the fast corner
     - the sign-off clock, electrical and slack checks
   * - scan chains joined
     - chain lengths as the equal split of the starting database's ``clk_bb`` flops (1,370 and 1,371 after ECO A, 1,371 after ECO B), every flop in a chain, the shift from X through every chain, setup and hold in shift mode
     - ``make check-final``, ``make scan-shift``, the revision sign-off's shift mode
   * - 300 moved instances
     - the script's count against its starting database, fill excepted
     - the script's report, stopping above 300
   * - equivalence
     - every output and register next state equal to the RTL of the revision, and with ``carrier_sense`` at 0 the CCA decision of revision B equal to revision A's
     - the equivalence check and the sign-off's RTL check

Spare cells
-----------

Revision B is built in a second stepping that keeps the base layers of the
first stepping (the base with ECO A), so ECO B must then change only the
metal and via masks. Today it adds 40 cells on every layer, the 32 of its
netlist difference (``build/eco_b/change.tcl``) and 8 buffers of its repair
(``build/eco_b/eco.log``), and it resizes two cells. The base therefore
carries spare cells, which the first stepping leaves unused and which a
metal-only change connects by wires and vias alone. The RTL, the outline, the
pins and their order, the macros and the power grid stay as they are, so the
spares take free row area inside the frozen core.

Mix
~~~

ECO B's difference holds 17 kinds of cell: 7 sg13g2_inv_1, 3 each of nor2b_1
and and2_1, 2 each of o21ai_1, nand2_1, mux2_1, a221oi_1 and dfrbpq_1, and one
each of nine more, among them four gates of drive 2 (inv_2, nand2_2, and2_2,
a21oi_2). Its repair added six buf_1 and two buf_2 and turned two buf_1 into
buf_2, as the final DEFs of revisions A and B show. ECO A, which stands for a
fix of the allocator and the register map, adds 50 cells of 16 kinds and 6
buffers and resizes 5 cells.

No mix can hold every kind near every change. The changed RTL is therefore
synthesized again with every combinational cell barred but those of the mix,
and with the flip-flops and clock gates of the base's script, and the netlist
difference is then taken as now. Synthesized in this way, ECO B's difference
is 42 cells and ECO A's 63, and each matched its changed netlist at every
endpoint (32,112 and 32,106). The choice gates that the difference script
writes itself (mux2_1 and the two-input AND, OR and XOR) are all in the mix.
A metal-only change cannot resize a cell, and each resize of a repair becomes
a spare buffer beside the cell, which brings ECO B to 10 buffers and ECO A
to 11.

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - room cluster
     - grid cluster
     - ECO B in the mix
     - ECO A in the mix
   * - inverter
     - sg13g2_inv_1
     - 6
     - 2
     - 17
     - 13
   * - NAND2, NOR2
     - sg13g2_nand2_1, sg13g2_nor2_1
     - 4, 2
     - 2, 1
     - 5, 2
     - 11, 5
   * - NAND3, NOR3
     - sg13g2_nand3_1, sg13g2_nor3_1
     - 1, 3
     -
     - 0, 2
     - 4, 9
   * - AOI21, OAI21
     - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 2, 1
     - 1, 1
     - 4, 0
     - 4, 2
   * - AOI22, AOI221
     - sg13g2_a22oi_1, sg13g2_a221oi_1
     - 1, 2
     -
     - 1, 4
     - 1, 1
   * - MUX2, XOR2
     - sg13g2_mux2_1, sg13g2_xor2_1
     - 1, 1
     - 1, 1
     - 1, 0
     - 4, 0
   * - AND2, OR2
     - sg13g2_and2_1, sg13g2_or2_1
     - 1, 1
     -
     - 1, 1
     - 1, 1
   * - buffer
     - sg13g2_buf_2
     - 3
     - 2
     - 2, at least 5 between rooms and 10 for repair
     - 3, and 11 for repair
   * - delay
     - sg13g2_dlygate4sd3_1
     - 1
     - 1
     -
     -
   * - scan flip-flop
     - sg13g2_sdfrbpq_1
     - 2
     - 1
     - 2
     - 4
   * - antenna diode
     - sg13g2_antennanp
     - 3
     - 2
     -
     -
   * - tie low, tie high
     - sg13g2_tielo, sg13g2_tiehi
     - 9, 1
     - 3, 1
     -
     -
   * - total
     -
     - 45
     - 19
     - at least 57
     - 74

The gates, the delay cell and the flip-flop have drive 1 and the buffer drive
2. ECO B's stronger gates were synthesis's choices for their loads, which the
difference in the mix meets with two buf_2, and a net longer than its
driver's slew cap takes a spare buf_2 (see Reach). XOR2 is kept although
neither change used one, because the difference script writes an XOR choice
gate where that is cheapest and the allocator's loop is a 10-bit compare. The
delay cell mends a hold miss of a used spare. A cluster holds one antenna
diode for each of its buffers, because every long segment of a new net ends
at a buffer or a gate of a cluster, and a metal-only change cannot add a
diode there.

Need by room
~~~~~~~~~~~~

The difference in the mix puts each of its cells in the room of the logic that
it joins. The record and its ``seen`` terms (12 cells) read the CCA flags
and ECO A's four NAND2 terms of ``preamble_seen``, which sit beside the
allocator's use flags, so they take the allocator's clusters. The busy terms
(9 cells) take those of ``cca_decision``. The register bit, its write select
and its read term (21 cells) read only the register file's access registers
and feed ``cfg_rdata[16]``, so they take the clusters of ``config_registers``,
and not spares next to the threshold's flops, where the all-layer ECO placed
the bit. The table compares each room's need with what its clusters hold, and
for the allocator also with a later change of ECO A's size in the mix. The
need is counted from the cells of the difference in the mix, and the holdings
are the room cluster of Mix times the room's clusters.

.. list-table::
   :header-rows: 1

   * - function
     - allocator, ECO B
     - allocator, ECO A-sized
     - allocator, held
     - ``cca_decision``, ECO B
     - ``cca_decision``, held
     - ``config_registers``, ECO B
     - ``config_registers``, held
   * - inverter
     - 5
     - 13
     - 24
     - 5
     - 12
     - 7
     - 12
   * - NAND2
     - 1
     - 11
     - 16
     - 0
     - 8
     - 4
     - 8
   * - NOR2
     - 0
     - 5
     - 8
     - 0
     - 4
     - 2
     - 4
   * - NAND3
     - 0
     - 4
     - 4
     - 0
     - 2
     - 0
     - 2
   * - NOR3
     - 1
     - 9
     - 12
     - 0
     - 6
     - 1
     - 6
   * - AOI21
     - 4
     - 4
     - 8
     - 0
     - 4
     - 0
     - 4
   * - OAI21
     - 0
     - 2
     - 4
     - 0
     - 2
     - 0
     - 2
   * - AOI22
     - 0
     - 1
     - 4
     - 0
     - 2
     - 1
     - 2
   * - AOI221
     - 0
     - 1
     - 8
     - 4
     - 4
     - 0
     - 4
   * - MUX2
     - 0
     - 4
     - 4
     - 0
     - 2
     - 1
     - 2
   * - XOR2
     - 0
     - 0
     - 4
     - 0
     - 2
     - 0
     - 2
   * - AND2, OR2
     - 0, 0
     - 1, 1
     - 4, 4
     - 0, 0
     - 2, 2
     - 1, 1
     - 2, 2
   * - buffer, without repair
     - 0
     - 3
     - 12
     - 0
     - 6
     - 2
     - 6
   * - flip-flop
     - 1
     - 4
     - 8
     - 0
     - 4
     - 1
     - 4
   * - total, delay cells, diodes and ties aside
     - 12
     - 63
     - 124
     - 9
     - 62
     - 21
     - 62

ECO B fits in the clusters of its rooms, though not twice over in every
function. It takes all four AOI221 of ``cca_decision`` and 7 of the 12
inverters of ``config_registers``. After ECO B the allocator's clusters still
hold an ECO A-sized change, which would use up their NAND3, AOI21 and MUX2.
Whether every cell also finds its spare within its own reach is settled by
the mapping on revision A as built (see ECO B in the second stepping).

Four ``seen`` nets and the bit's output cross rooms. From the cluster centres
in Reach, the ``seen`` nets run from the allocator's eastern clusters 320 um
to the nearer cluster of ``cca_decision`` and 570 um to the farther, and the
bit's net runs 770 and 1,020 um. Within the slew caps of Reach (430 um for
AOI21, 250 um for the flip-flop and 400 um for a buf_2 segment), the two
longer ``seen`` nets take one buf_2 each and the bit's net at least three, so
ECO B needs at least 5 buf_2 between rooms. With the 2
of its difference and the 10 of its repair that is 17, against 24 in the room
clusters and 2 in every grid cluster.

A room's reach binds a cell that takes part in the room's timing: a register
of the room is in the change's fan-out from the cell, is the cell, or is read
by it directly. Any other cell has the core's reach, also inside a room. The
mapping assigns the whole difference at once, as a matching of cells to
free spares of their kind with reach as a hard bound, so that no early choice
takes the last spare of a kind that a later cell needs. Where a kind has no
free spare in reach, the cell is built from spares in reach by the table
below, and every extra level is charged at 0.24 ns against its endpoint. The
equivalence check proves the result with the rest of the change. Where that
also fails, the mapping stops and lists each cell that it could not map, with
the nearest free spare of its kind and the distance.

.. list-table::
   :header-rows: 1

   * - kind that runs out
     - built from
   * - inverter
     - NOR2 with one input left on its tie-low net, or NAND2 with one input
       moved to the tie-high net
   * - NAND2
     - AOI21 with B1 left tied low, or AND2 and an inverter
   * - NOR2
     - NOR3 with C left tied low, or OR2 and an inverter
   * - NAND3, NOR3
     - two NAND2 and an inverter, two NOR2 and an inverter
   * - AOI21
     - AOI221 with B1 and B2 left tied low, or NAND2, an inverter and NOR2
   * - OAI21
     - NOR2, an inverter and NAND2
   * - AOI22
     - AOI221 with C1 left tied low, or two NAND2 and AND2
   * - AOI221
     - AOI22, an inverter and NOR2
   * - MUX2
     - AOI22 and two inverters
   * - XOR2
     - four NAND2
   * - AND2, OR2
     - NAND2 and an inverter, NOR2 and an inverter
   * - buffer, delay cell, flip-flop, diode
     - none, the mapping stops

Reach
~~~~~

The reach of a spare is the distance from the logic that it joins at which its
wires use up the slack of the endpoint or reach the slew limit. The wire cost
was measured at the slow corner in a session of the router on revision A's
routed database. A cell of each kind of the mix (XNOR2 standing in for XOR2,
OR2 left out), driven through an inverter with 0.17 ns of slew, drove an
inverter that was moved away from it in steps, on the platform's wire estimate
of 0.173 fF and 2.07 ohm per um. From 100 to 400 um of wire, an X1 NOR2,
AOI21, AOI22 or XNOR2 adds 1.7 ps for every um, OAI21 2.0, AOI221 2.15, NOR3
2.6, NAND2 1.25, the inverter 0.9, MUX2 0.8, the flip-flop's output 0.86 and
buf_2 0.43. A branch from a register output to a spare input costs the
register's other paths 0.83 ps per um (``u_slice_allocator.slice_uses[2]``).
The 1 ns slew limit is reached at 270 um of wire by NOR3, at 330 um by AOI221
and at about 430 um by NOR2, AOI21 and AOI22, while buf_2 stays under 0.25 ns
at 400 um.

Sign-off's extraction gives 0.152 fF per um over the 34,911 routed nets of
revision B longer than 20 um, 12% below the estimate. ECO B placed its read
term 464 um east of ``cfg_rdata[16]``, which stretched the old driver's wire
from 16 to 479 um and gave the mux 495 um of its own. The estimate predicts
1.07 ns for that, and sign-off measured a loss of 0.913 ns (from +1.669 to
+0.756 ns). The estimate errs on the safe side.

A spare at a distance d has an input and an output wire of about d each. The
input wire is charged at 1.7 ps per um, the figure of an X1 NOR2 as its
driver, and the output wire at the spare's own figure, on top of the spare's
own delay of up to 0.24 ns without wire. NAND3, AND2 and OR2, which have no
figure above, are charged as NOR3. The slew cap of a kind is the wire at
which the estimate reaches the 1 ns limit, and sign-off's lower extraction is
its margin. A kind whose slew was not measured is capped at 250 um, and a
buf_2 drives a segment of at most 400 um, the longest measured. With the ECO
repair's margin of 0.1 ns (``eco_setup_margin``), the time left for wire at
each place follows from the slack of its endpoints in the revisions' sign-off
runs, less the margin and the spare's own delay.

.. list-table::
   :header-rows: 1

   * - place
     - clusters
     - centres, x and y (um)
     - time for wire
     - set by
   * - ``slice_allocator``
     - 4 room
     - 1,429 and 1,579 by 633 and 781
     - 0.49 ns
     - loop endpoints from +2.080 ns (``held[3]``), floor 1.25 ns
   * - ``cca_decision``
     - 2 room
     - (1,892, 788), (2,142, 788)
     - 2.57 ns
     - busy registers from +2.912 ns
   * - ``config_registers``
     - 2 room
     - (1,126, 784), (1,126, 1,132)
     - 0.80 ns
     - read data from +1.140 ns (``cfg_rdata[2]``)
   * - core
     - 66 grid
     - centres of an 11 by 6 grid of 286.6 by 262.7 um cells
     - 1.04 ns
     - 5% of the register endpoints below +1.382 ns

The reach of each kind at each place is the time for wire over its cost per
um of d, within its slew cap. The figures below are derived in this way.

.. list-table::
   :header-rows: 1

   * - kind
     - cost (ps per um of d)
     - slew cap (um)
     - allocator (um)
     - ``cca_decision`` (um)
     - ``config_registers`` (um)
     - core (um)
   * - inverter
     - 2.6
     - 250
     - 188
     - 250
     - 250
     - 250
   * - NAND2
     - 2.95
     - 250
     - 166
     - 250
     - 250
     - 250
   * - NOR2, AOI21, AOI22
     - 3.4
     - 430
     - 144
     - 430
     - 235
     - 306
   * - XOR2
     - 3.4
     - 250
     - 144
     - 250
     - 235
     - 250
   * - OAI21
     - 3.7
     - 250
     - 132
     - 250
     - 216
     - 250
   * - AOI221
     - 3.85
     - 330
     - 127
     - 330
     - 208
     - 270
   * - NOR3
     - 4.3
     - 270
     - 114
     - 270
     - 186
     - 242
   * - NAND3, AND2, OR2
     - 4.3
     - 250
     - 114
     - 250
     - 186
     - 242
   * - MUX2
     - 2.5
     - 250
     - 196
     - 250
     - 250
     - 250
   * - flip-flop, D and Q
     - 2.56
     - 250
     - 191
     - 250
     - 250
     - 250
   * - buf_2
     - 2.13
     - 400
     - 230
     - 400
     - 375
     - 400

At the allocator the floor of 1.25 ns leaves 0.49 ns for wire at the loop's
third-worst endpoint (``held[3]``, +2.080 ns). The two worst, ``held[2]`` and ``held[1]`` (+1.552 and
+1.648 ns), keep 0.08 ns or less once a gate and the margin are paid. A change
that must add a level on their paths therefore cannot be made in the second
stepping, with or without spares, and must wait for a new base. The allowance
check reads these paths about 0.2 ns higher on its own extraction.

Every net that a change taps gets a branch to its spare, which slows every
other path from that net. A branch from a register output costs those paths
0.83 ps per um, and one from a gate the gate's own figure. The branch is
charged against the worst path from the tapped net, less the margin and, in
the loop, the floor. The use flags, ``slice_retune`` and ``preamble_seen`` all
start paths into ``held[k]`` (the rows "loop into the hold" and "report into
the loop"), so a branch from one of these registers may be 243 um long where
its worst path ends at ``held[2]`` and 359 um where it ends at ``held[1]``
(their 0.20 and 0.30 ns above floor and margin, at 0.83 ps per um).
ECO B's record taps ECO A's NAND2 terms of ``preamble_seen``, which also lie
on paths into the hold. At NAND2's 1.25 ps per um, a branch of 144 um, the
reach of a spare AOI21 at the allocator, costs such a path 0.18 ns of the
0.20 ns that ``held[2]`` keeps.

In ``cca_decision`` the busy registers allow more wire than any slew cap, so
the caps set the reach. In ``config_registers`` the read bits other than bit
16 start at +1.140 ns, which with a MUX2 and its input wire (2.5 ps per um
together) gives 320 um, above the MUX2's cap. Across the core, 5% of the 9,810
register endpoints of revision B lie below +1.382 ns.

Every point of the core lies within 275 um of its grid cell's centre, and
within 384 um where the cell's cluster stands up to 109 um off the centre
(see below). Most kinds reach less than that across the core, so a change
outside the rooms can find no spare of a kind within reach and then falls back
on the decomposition table or stops with the mapping's report. The grid serves small fixes and is
no promise of every kind at every point.

The figures in the tables come from databases without spares. The mapping
computes each cell's reach from the slack of its endpoints in the database
that it works on, with the costs above, and the trial of ECO B on revision A
as built measures them again (see ECO B in the second stepping).

The stage finds each room from the unit's registers and their input cones as
they are placed at that point. Global placement puts the units' registers
within 5 um of where they end after routing, as the base's two databases show,
and the centres in the table are those that the stage found in the base. Every
grid cell has rows, and the 17 cells whose centre falls on a macro, its halo or
too near the end of a row take the nearest row inside the cell, 20 to 109 um
away. A cluster goes in as a block at its centre, about 44 by 11 um for a room
cluster and 30 by 8 um for a grid cluster (490 and 221 um2 of cells in three
and two rows), and detailed placement legalizes it with the other cells.

Ties and outputs
~~~~~~~~~~~~~~~~

Every input of a spare gate, buffer and delay cell is tied low, and so are
the D of each spare flip-flop and the pin of each spare diode. The tie cells
of a cluster are shared by these pins, at most 8 on each (the fanout limit),
which gives 9 tielo in a room cluster (71 pins) and 4 in a grid cluster (25
pins). A tie cell for each pin, as the tree stage's tie repair makes
elsewhere, would take 71 and 25. Each cluster also keeps one tiehi without a
load, so that a decomposition can hold a NAND input high by metal alone.
Outputs stay unconnected. A diode's pin goes on the tie net rather than
floating, so that the netlist and the layout give it the same net, and a
metal-only change takes it off the tie net like any other input. Tied low,
the spares leak less than tied high, except NOR2, NOR3, OR2, AOI221, the
buffer and the delay cell, which leak up to 55 pW a cell more. A metal-only
change takes a spare by cutting the wires from its inputs to the tie net and
wiring its inputs and output to the new nets, while every tie cell, spare and
filler cell stays where the base put it.

Spare flip-flops
~~~~~~~~~~~~~~~~

The spare flip-flops are scan flops with CLK on the ``clk_bb`` port net, D on
a tie-low, and SCE and SCD on ``scan_en`` as the scan swap leaves every flop.
Placed before the stitch and the tree, they join the ``clk_bb`` chains by
location, since the stitch chains every scan flop of the database. The tree
builder clusters them into ``clk_bb`` leaves that no clock gate drives, like
any register on the port net. No spare sits on a gated leaf or on
``clk_ring``, so a change that needs such a flop cannot be made in the second
stepping. Both of ECO B's flops are ungated ``clk_bb`` flops.

The RESET_B of every spare flip-flop goes on the synchronized ``clk_bb``
reset in the spare stage, as an ordinary load of the net behind
``u_reset_sync_bb`` and its test-mode bypass, and never on the ``rst_bb_n``
port net or the ring domain's synchronized copy. Repair then buffers the reset
tree for the 82 extra loads in the base, and a used spare needs no reset
change. The alternative, RESET_B tied high and moved at the ECO, would need a
reset net with fanout to spare within reach of every cluster. Revision B's two
flops on one reset net needed a larger driver and one more buffer there,
which a metal-only change cannot add. Recovery at those two pins keeps
+4.61 ns in revision B, so the reset has time for the larger tree. An unused
spare is cleared with every other register, which changes nothing, since its D
is tied low. Recovery and removal at the spare pins are judged in the base's
sign-off.

A used spare therefore is already clocked, reset and shifted, and only its D
moves to a new net, with no new tree cell and no change to a chain. It sits
on the leaf that the tree gave it, and the +0.29 to +0.45 ns of hold that the
all-layer ECOs keep on their changed D paths were measured on the leaves that
those ECOs chose (``clknet_leaf_184_clk_bb`` for the record, step 5 above).
They say nothing about a spare's leaf. The hold of every path into a used
spare is timed on its own leaf at the fast corner, against the base's
+0.038 ns and the 50 ps of hold uncertainty, and a miss takes a spare delay
cell in reach. The D path of the ``CCA_CTRL`` bit starts at the ring bridge's
``clk_ring`` request registers. It is a crossing with no hold check, bounded
by clock in the constraints and named by the bridge's registers in sign-off's
crossing entries, so it covers a spare flop as it stands.

The 82 spare flip-flops take the ``clk_bb`` chains from 9,590 to 9,672 flops,
1,381 or 1,382 a chain, and ECO A's four make that 9,676 flops of 1,382 or
1,383 in the first stepping, which ECO B then keeps. The longest chain shifts
in 55.3 us at 25 MHz, against 54.8 us today, and the chain table of the
integration notes changes with the base. The scan-shift check counts the scan
flops of the netlist on each clock and derives each ``clk_bb`` chain's length
as an equal split of that count, as in step 6 above, so it counts the spares
with no change. A spare left out of the chains fails ``make check-final``,
which requires every scan flop in a chain, and the shift check, whose derived
lengths then exceed the chains. The spares shift with their resets held high
like the others and take their tied D in a capture cycle.

Flags
~~~~~

The spare gates, buffers, delay cells, diodes, tie cells and tie nets get
dont_touch in the spare stage, so that repair neither sizes, buffers nor
removes them and the tree stage's tie repair leaves the shared nets alone. In
a session of the router on revision A's database, a tie net of four dont_touch
NAND2 kept its one tie cell through that repair, the same group without
dont_touch got a tie cell for each of its 8 inputs, and the flag survived
writing and reading the database. The tree stage also replaces every buffer
and inverter behind a tie cell by a tie cell (``fold_tie_chains`` in
``flow/cts.tcl``) whatever its flag, which would delete the spare inverters,
buffers and delay cells, so that step must skip dont_touch cells.

The database refuses to connect or disconnect a pin of a dont_touch instance
or to connect a pin to a dont_touch net, and a dont_touch flop stops the tree
builder (ODB-0370). The spare flip-flops therefore carry the flag only
through the repair stage, whose ``repair_design`` upsized three of them on
long scan wires in the first build with spares (census of that build). The
flag comes off before the tree stage, so that ECO A can still insert its new
flops into a chain beside a spare flip-flop. From the tree on, only their
scan connections keep them from being swept as dead logic, and the census
below catches a flop that a later repair resized. ECO A's own check stops
the change when it moved, resized or removed any spare. An ECO lifts the flag
on exactly the spares that it takes and on the tie nets whose pins it moves,
and on nothing else.

Spare census
~~~~~~~~~~~~

``make check-spares`` (``scripts/spare_census.py``) takes a census of every
spare in the DEF of each stage from the spare stage on, and in the final DEFs
of revisions A and B. It lists the 1,680 cells by name with their master,
their placement, the net on each input and the loads of each output, and for
a flip-flop the clock gates and buffers above its CLK up to ``clk_bb`` and
the root driver of its RESET_B through buffers and inverter pairs. It fails
on any difference from the stage before except those that the stage makes on
purpose: the stitch connects SCD and Q, repair may buffer RESET_B, SCE and SCD
behind the same root, the stages that run detailed placement legalize the
locations by up to 50 um in x and 20 um in y, and the tree stage puts CLK on a
leaf. After the tree every spare flop must sit on a ``clk_bb`` leaf with no
clock gate above it, and its RESET_B root must be that of the
``config_registers`` flops. After ECO A nothing may differ, and after ECO B
exactly the spares that ``build/eco_b/eco_spares_taken.txt`` lists, each of
which must differ. The census also counts the spares by kind and adds them to
the cell count of revision A's synthesized netlist, which the size bar judges
(see Cost). The dont_touch flags are not in a DEF, so the census does not see
them. ``make check-spares-bad`` moves one spare input and resizes one spare
in a copy of the final DEF, which the census must fail.

Place in the flow
~~~~~~~~~~~~~~~~~

The spares go in a stage of their own between global placement and scan
stitching, and scan stitching opens its database instead of
``place_global``. The stage places the clusters, ties their inputs, puts the
flops' RESET_B on the synchronized reset, and sets dont_touch on every spare
but the flops. After global placement the rooms are known, since the units'
registers already sit where the allowance check later finds them. Before the
stitch, the spare flops join the chains by location. Before repair and the
tree, repair sees the dont_touch flags and buffers the reset with the spares
on it, and the tree builder gives the spare flops their leaves, which a
metal-only change could not add. A stage before global placement would not
know the rooms, and one after the tree would leave the spare flops without
leaves. ECO A adds its own cells as now and takes no spare, and the first
stepping carries all of them.

CI runs the flow through scan stitching, which follows the spare stage, so its
equivalence run, stage check, floorplan check and early sign-off see the
spares. An unused spare flop drives only the SCD of the next flop in its
chain, so with ``scan_en`` at 0 and the scan outputs removed it is
unobservable, and the equivalence checks must pair it with nothing. Whether
they need it declared is to be seen on the first stitched database with
spares. A tied D is a constant to timing and no unconstrained endpoint, which
the stage check on the same database and sign-off's constrained check on the
base must confirm. No timing exception names a spare, because it would still
apply once the spare is used.

ECO B in the second stepping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO B in the second stepping is made on revision A's final database and
changes wires and vias only. Its script (``flow/eco_b_metal.tcl``) runs these
steps and stops at the first that fails:

1. Open revision A's final database with its filler cells in place and read
   its sign-off parasitics. No filler cell is removed or placed again. The
   base has no decap cell, since the finish stage leaves them out, and the
   flow draws no density fill (revision A's GDS has no shape on a fill
   datatype), so no fill is drawn again either.
2. Take the netlist difference in the mix against revision A's netlist, as in
   Mix.
3. Map the whole difference onto free spares with reach as a hard bound,
   decompose a cell whose kind runs out by the table in Need by room, and
   stop with the list of unmapped cells where that fails. Write the mapping
   report with the cells needed, taken and left free, by room and function.
4. Report the number of spares with dont_touch, and lift the flag on exactly
   the spares taken and the tie nets whose pins move.
5. Cut each taken spare's inputs from its tie net, connect its inputs and
   output to the nets of the difference, and connect the changed endpoints.
   No cell is added, moved, resized or removed, no flop joins a leaf or a
   chain, and no reset moves.
6. Set dont_touch again on those tie nets, and report the spares with the
   flag again, which must be fewer by exactly the taken spares.
7. Route the touched nets incrementally, the tie nets that lost a pin among
   them, so that every spare left stays tied.
8. Time the result at every corner in functional mode. A setup, hold or slew
   miss is mended only by a script that takes a free spare buf_2 or delay
   cell in reach, wires it into the net, routes the net again and times
   again. The router's own repair is not used, because it adds or resizes
   cells. The script runs up to three such rounds. Every endpoint below the
   bound is searched, not only the worst hundred paths, so that a miss on a
   changed net is not hidden behind worse paths elsewhere when a bound is
   tightened.
9. Check antennas on every net that the change routed again, from the
   router's verbose report of each net: the worst partial or cumulative ratio
   of each pin against the rule's. A net above the rule takes the nearest
   free spare diode within 100 um of its worst gate: the diode's input is cut
   from its tie net and joined to the net, both nets are routed again, and
   the check runs again, up to two rounds. A violation left stops the script,
   which never inserts a diode. Where the diodes were tied, the misses of
   step 8 are looked for again, and any that the diodes' load opened stops
   the script. At the rule's own bound the nets read as violating must be
   those that the router's check counts, or the script stops as unable to
   read the report. ``make eco_b-metal-cases`` runs the script once with a
   bound of 0.65 of the rule (``tests/cases/eco_b_metal_antenna.tcl``) and
   once with 0.4 ns more hold uncertainty at one register that the change
   reaches (``tests/cases/eco_b_metal_hold.tcl``), so that both this step
   and a repair round of step 8 act; each result must keep every cell, pass
   the mask-change comparison and the spare census, and pass sign-off's
   ``frozen`` check on a copy of revision B's configuration.
10. Compare every instance with revision A's by name, master, location and
    orientation, filler cells included, before sign-off's frozen check does
    the same, and write the taken spares to
    ``build/eco_b/eco_spares_taken.txt``. ``make check-spares`` then must
    show exactly those spares changed and nothing else.
11. Write the GDS and compare it with revision A's layer by layer
    (``make check-mask-change``). The comparison fails when any layer but the
    metal and via layers differs, Cont, the front-end layers and their fill
    datatypes among them.
12. Prove the netlist equal to revision B's RTL by the equivalence check that
    ``make eco_b-equiv`` runs, and run the project's own checks and the
    sign-off command on revision B. Its frozen keys add ``base_layers``, and
    its goals set ``cells_added``, ``cells_moved`` and ``cells_resized`` to 0.

The taken spares keep their names, because the frozen comparison could read a
renamed instance as one cell removed and another added. The list of taken
spares names the cell of the difference that each one stands for, the
register's name for a flop (``u_cca_decision.heard`` and
``u_config_registers.settings[40]``). The project's equivalence run needs no
map, because it leaves registers free rather than pairing them by name, and
sign-off's equivalence check passed on the renamed registers in an ``--only``
run. The gates of the old cones that the change leaves without a
load stay in place, since removing them would change the base layers.

Before the first stepping's base layers are released, this procedure runs as
a trial on revision A's final database with the spares, followed by revision
B's full sign-off. The trial's mapping report, the fast-corner hold and
removal of every path into a used spare, the slew of every net that it
touched, and the allowance check's named paths, each at 1.25 ns or more on
both ECO databases, decide whether the base can be released. The trial ran
on a first spared build (``runs/eco_b_metal.rst``), and the sign-off run of
release 2.0 is revision B's full sign-off.

.. list-table::
   :header-rows: 1

   * - case
     - what must hold
     - checked by
   * - no base layer changed
     - no cell added, moved, resized or removed, filler cells included, and no
       layer but the metal and via layers differs from revision A's GDS
     - the sign-off frozen check with ``base_layers`` and goals of 0,
       ``make check-mask-change``
   * - every cell mapped
     - each cell of the difference on a free spare of its kind within reach,
       or built by the decomposition table
     - the mapping lines of ``build/eco_b/eco.log`` and
       ``build/eco_b/eco_spares.txt``
   * - spares accounted for
     - exactly the taken spares changed, every other spare tied and flagged
     - ``make check-spares``
   * - chains unchanged
     - 1,382 or 1,383 flops a ``clk_bb`` chain, as in revision A, and every
       scan flop in a chain
     - ``make eco_b-check-final``, ``make eco_b-scan-shift``
   * - used spare flops
     - on ungated ``clk_bb`` leaves and the synchronized reset, hold and
       removal met at the fast corner
     - the census, the sign-off clock and slack checks on revision B
   * - setup on the loop
     - at least 1.25 ns of slow setup slack on each named path
     - the allowance check of ``make eco_b-check-eco-room``
   * - slew and antennas
     - every touched net within the 1 ns slew limit, and no antenna
       violation, with no diode inserted
     - the sign-off electrical and antenna checks on revision B
   * - equivalence
     - revision B's netlist equal to its RTL, and the unused spares
       unobservable
     - ``make eco_b-equiv``, the sign-off
       equivalence and RTL checks

Cost
~~~~

The 74 clusters hold 1,680 cells: 82 flip-flops, 156 buf_2, 74 delay cells,
156 antenna diodes, 410 tie cells and 802 gates. They cover 19,008 um2, about
0.79% of the free row area, of which the diodes take 849 um2 (18,159 um2 and
0.75% without them). These are the counts of the spared base's final DEF,
from the census and the kit's LEF sizes.

The size bar is the 64,000 cells of the locked limits (``cells`` in
``signoff/wisun_bb.limits.toml``), twice the 32,000 that the requirements
plan. A revision's synthesized netlist with the spares added must stay under
it. Revision A's 61,405 synthesized cells and the 1,680 spares make 63,085,
915 below the bar (``make check-spares``), and ECO B in the second stepping
adds no cell. The
sign-off size check judges only the synthesized netlist, with buffers and
ties aside, against 1.5 times the bar, and does not see the spares, because
they come in after synthesis, so the census adds them. The spares serve no
function of revision A. They are carried because revision B must be made on
revision A without a change to its base layers.

The core stays as it was frozen with the RTL (3,152.64 by 1,576.26 um). The
starting utilization of 46% sizes it for the scan-inserted netlist without
the spares, which come in after global placement. For the first synthesis
(1.097 mm2 of cells and 1.182 mm2 of macros in 4.969 mm2) that is 45.9%
without the spares and 46.2% with them. After routing, revision A fills
48.28% of the core without them and 48.66% with them (revision A's sign-off
figures and the spares' area). The floorplan check accepts 45% to 56%, one
point below the target and ten above, so the stitched and the final databases
both stay inside it.

The allowance check would still find 107,599 um2 free around
``slice_allocator``, less the diodes of the clusters in its box (16 um2 in a
room cluster and 11 um2 in a grid cluster), and all of its room around
``cca_decision``. The spare flops take slots on the ``clk_bb`` leaves that ECO
A's four flops join, which were counted at 187 and 50 free slots without
spares, so ``make check-eco-room`` measures the leaves again on the base as
built. For the metal-only ECO B the room and leaf allowances measure
nothing that it can use, so the check also counts the free spares of each
function within reach of each room against what ECO B's difference needs
there (``CHECK_SPARES``). On the spared base it found 108,251 um2 free around
``slice_allocator`` and every function of ECO B's need in reach, and
``make check-eco-spares-bad`` sees it fail where ``cca_decision`` would need
one AOI221 more than its clusters hold.

Sign-off reads power at ``typ_1p20V_25C``, its default, since ``signoff/``
names no power corner. In the kit's Liberty for that corner, the spares leak
0.217 uW in their tied states (0.216 uW without the diodes), 1.2% of
revision A's 17.53 uW. A spare flip-flop leaks 656 pW, a gate 44 to 224 pW, a delay cell 410 pW, a tie cell
58 pW and a diode 4 pW. The spare flip-flops also draw clock power. In
revision B's power run, ``u_config_registers.settings[40]``, a flop on a leaf
without a clock gate whose data rarely changes, takes 5.17 uW. The 82 spares
would add about 0.42 mW to the 42.5 mW of the workload, besides their share of
the tree buffers. The sign-off run of release 2.0 measured 44.0 mW for the
spared base against 42.4 mW for release 1.1's base, 1.1 mW more of it in the
clock network and 0.4 mW in the sequential cells.

Power
-----

On the sign-off workload the spared base draws 44.0 mW at the typical corner
(sign-off run of db5c2de). Nearly all of it is clock: the flip-flops draw
26.7 mW, 88% of it at their clock pins, and the clock tree 13.8 mW, while
most registers load far less often than they are clocked. Release 3.0 is to
bring the base, and revisions A and B made on it again, to 35.2 mW or less
(20% below 44.0 mW) on the same workload, by having synthesis turn register
enables into clock gates at frozen RTL, outline, pins, macros and grid. It
is a new base: every figure of the sections on the engineering changes and
the spare cells is to be measured again on it. None of this section is built
yet but the synthesis trials at its end, so the steps and checks below are
what the gated base must have, not what the flow does today.

The tables come from ``scripts/power_breakdown.py`` (``make
power-breakdown``, with ``POWER_RUN`` and ``POWER_NETLIST`` naming the run's
folder and netlist), which reads that run's ``power/instances.tsv``, the
activity that the power was computed with, and the routed netlist.

.. list-table:: Power by kind
   :header-rows: 1

   * - kind
     - cells
     - mW
     - share
   * - flip-flops
     - 9,744
     - 26.67
     - 60.6%
   * - clock buffers
     - 1,673
     - 13.75
     - 31.2%
   * - other logic, repair buffers and ties
     - 61,174
     - 2.60
     - 5.9%
   * - SRAM macros
     - 12
     - 0.55
     - 1.2%
   * - spare cells
     - 1,680
     - 0.43
     - 1.0%
   * - clock gates
     - 7
     - 0.02
     - 0.1%
   * - total
     -
     - 44.01
     -

.. list-table:: Flip-flops by unit, and the saving if every enable group of four flops or more were gated
   :header-rows: 1

   * - unit
     - flops
     - with an enable
     - flop mW
     - saving (mW)
   * - u_config_registers
     - 1,281
     - 1,277
     - 6.39
     - 8.23
   * - g_slice[0] to g_slice[3], each
     - 1,061
     - 682
     - 4.99, 3.60, 2.93, 2.29
     - 2.57, 1.87, 1.48, 1.12
   * - u_hop_engine
     - 1,802
     - 118
     - 1.12
     - 0.60
   * - u_tx_ingest
     - 168
     - 126
     - 0.81
     - 0.82
   * - u_slot_timer
     - 141
     - 133
     - 0.71
     - 0.64
   * - u_slice_allocator
     - 73
     - 62
     - 0.36
     - 0.29
   * - SRAM wrappers (read-data registers)
     - 448
     - 0
     - 2.2
     - none
   * - other units
     - 1,546
     - 541
     - 1.2
     - 0.63
   * - total
     - 9,744
     - 5,787
     - 26.67
     - 18.25

The saving counts each flop's share of its leaf buffer. A flop saves its
clock-pin power and its leaf share times 1 - d/g, where d is the duty of its
enable and g the share of clock edges that it sees today (1 where no gate is
ahead of it). Each gate is charged its own power (1.80 uW at an open clock
plus 7.52 fJ an output edge, fitted on the seven existing gates) and one leaf
sink. The model counted one gate a group (209 gates); with the 1,209 gates
of the synthesis trial below, at about 4.5 flops a gate, the gates cost about
2.2 mW more, so the expected saving is about 16 mW and the base about 28 mW.

Enables
~~~~~~~

Of the 9,744 flops, 5,787 have an enable, 3,885 of them behind the existing
gates. The largest groups are:

.. list-table::
   :header-rows: 1

   * - register
     - flops
     - duty of the enable
     - flop power (uW)
   * - u_config_registers.plans
     - 688
     - 0.0002
     - 3,512
   * - u_config_registers.settings
     - 261
     - 0.005
     - 1,326
   * - the slices' CIC and FIR stages
     - 96 a group, 5 to 7 groups a slice
     - 0.01 to 0.04
     - 157 to 325 a group
   * - the slices' framer timing and energy
     - 66
     - under 0.0001
     - 190 to 266
   * - u_tx_ingest.buf_wdata and skid_data
     - 52 and 33
     - under 0.0002
     - 243 and 171
   * - ring access (access_wdata, cfg_rdata, response_rdata)
     - 33 to 49
     - 0.006
     - 155 to 226

The 1,736 ungated flops in 56 registers whose enable is asserted under 1% of
the time draw 8.6 mW, ``u_config_registers`` alone 6.4 mW.

What gating cannot reach
~~~~~~~~~~~~~~~~~~~~~~~~

The flops without an enable keep 10.5 mW of clock, the tree above the leaves
5.2 mW, and the data and logic 5.7 mW. Two shares could only be saved by an
RTL change, which release 3.0 does not make:

* The SRAM wrappers' read-data registers (448 flops, about 2.2 mW) load every
  cycle, although their Q changes in at most 0.05% of cycles. An enable from
  the registered read strobe would make them gateable.
* The single-port SRAMs are held with REN asserted (duty 0.99 to 1.0) while
  MEN is asserted in at most 1% of cycles. The eight single-port macros draw
  0.5 mW, of which an access-qualified REN would save a share.

Gating settings
~~~~~~~~~~~~~~~

The synthesis setting lives in ``tools/synth.tcl`` (see ``tools/README.rst``):

* the gate is sg13g2_slgcp_1, the cell of the existing gates, whose test
  enable lets scan shift clock every flop;
* a gate needs at least 4 bits, since groups of one to three save under
  0.1 mW in all and each gate adds a tree level; the most bits behind one
  gate follow the gate's drive, about 4.5 on average in the trial, so each
  gate takes the place of a leaf buffer and needs no subtree;
* ``u_slice_allocator`` and ``u_cca_decision`` stay ungated (0.3 mW), so
  that the allocator's one-cycle loop keeps register endpoints for its
  1.25 ns floor and ECO A's hold flags and the CCA flags sit beside ungated
  registers;
* every group whose enable cone reaches a ``clk_ring`` register, or a
  register without reset, stays ungated, so that no crossing and no unknown
  power-up value reaches a gate; the trial lists them;
* the synchronizers' stages have no enable and stay ungated, and the spare
  flops, which the spare stage adds after synthesis, are never gated.

Synthesis takes every enable as untimed while ``rst_bb_n``, ``rst_ring_n``,
``scan_en`` and ``test_mode`` have no input delay, because every register's
clear comes from a reset synchronizer whose test-mode bypass passes the port
through. The synthesis script therefore gives those four ports an input
delay of 0 ns for synthesis alone. Layout and sign-off keep the constraints
as they are, with the ports held by case analysis or asynchronous.

Test enable, tree and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis ties the new gates' SCE pins low. The scan swap step connects the
SCE pin of every sg13g2_slgcp_1 to ``scan_en``, as the existing gates' are,
and removes the tie cells that are left without a load. The floorplan check
counts the gates against the synthesis and requires each SCE on ``scan_en``
through buffers alone, and must fail on a copy with one SCE tied low.
``make scan-shift`` shifts every chain of the routed netlist from X.

The gated base hangs over a thousand more test enables on ``scan_en``. Under
the case analysis of the ``func`` and ``shift`` modes the flow's timer gives
that constant net no slew, while sign-off judges its slew in both modes, so
after global routing the flow lifts the case analysis of ``scan_en`` and
``test_mode`` for one more repair of slew, with a margin of 20%, and reads
the constraints again.

The tree builder places the gates beside their flops and balances the gated
leaves against the free ones. Leaves stay at eight sinks or fewer, and clock
slew within the sign-off limit of 150 ps. A gate is clocked earlier than its
flops by its own delay, so an enable has that much less time to the gate's
setup at the slow corner and that much more for hold at the fast corner.
Sign-off's slack checks time every gate enable at both corners; the routed
trial's worst gate-enable slack at each corner, the latency spread of the
tree, the port skew and the fast-corner hold at every SRAM clock pin are
read before detailed routing and recorded. ``clk_bb`` runs while
``rst_bb_n`` is asserted (its minimum low time is 48 ``clk_bb`` cycles), so
every gate's latch follows its enable through the reset.

Size
~~~~

The trial's synthesis has 51,158 cells against 61,376, since each gated bit
loses its enable multiplexer. The core stays the frozen outline, so the
starting utilization falls below the floorplan's 46% and is to be measured
on the trial against the floorplan check's bounds; the spare mix and the
size bar are counted again on the new netlist.

Spares and the later changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops join leaves that the tree builder gives them, which must not
be gate outputs. ECO A's hold flags and ECO B's new bit join existing leaves
and chains as before, with no new gate. The ECO scripts must trace each new
or taken flop's clock pin to ``clk_bb`` through buffers alone and stop at a
gate. ECO B's new bit is ``settings.cca_carrier_sense`` in
``u_config_registers``, whose register group is gated in the base. The
metal-only difference is therefore synthesized with that bit left ungated,
so that its enable comes out as logic for a spare MUX2 and the spare flop
keeps its ungated leaf; the all-layer revision B may gate it.

Proofs
~~~~~~

Sign-off's ``equiv`` and ``rtl`` checks prove clock gates as enables. The
project's own ECO proofs and the proof in CI compare netlists in which an
enable is a gate on one side and logic on the other, so their job files read
library clock gates as enables, with ``scan_en`` and ``test_mode`` held at 0.
A must-fail case swaps two gates' enables in a copy of the gated netlist.

Trials
~~~~~~

Syntheses of the whole design with the gate cell and four bits first
inserted no gate: synthesis reported 1,015 bits with a late or untimed
enable and counted no other candidate, under the register policy ``keep``
and without it, and with the reset inputs named. ``config_registers`` alone
got 278 gates for 1,273 bits. Taking the constraints apart showed the cause
above. With the input delay of 0 ns on the four ports, synthesis inserted
1,209 gates for 5,461 bits and left 158 bits in sets of fewer than four.
That trial did not yet leave the allocator and the CCA decision ungated, and
no gated base has been placed yet.
