Integration of wisun_bb
=======================

``wisun_bb`` is the Wi-SUN FSK baseband as a flat hardened block in IHP SG13G2.
It runs at 120 MHz and contains twelve SRAM macros. You place it as a hard
macro, feed its grid from your TopMetal2 rails, and connect the converter
streams, the host streams, the synthesizer control and the register ring at
its pins. The block is delivered as the base or as revision B, which carries
both engineering changes, and the two have the same outline, pins and
constraints. The ports and registers are specified in the interface
description (Interface of wisun_bb), which this page does not repeat.

Coordinates are in um from the die's lower left corner. Every measured figure
is the base's and is given with the run that measured it. Figures of runs
before release 2.0 (commit db5c2de) are those of the base without spare
cells, and the Revisions section gives the release 2.0 figures.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 3,172.80 x 1,598.94 um, the long edge north
   * - core
     - 3,152.64 x 1,576.26 um, lower left corner at (10.08, 11.34)
   * - power ring
     - none

The core is the cell area of the scan-inserted netlist plus the macro area at
46% utilization, as a rectangle twice as wide as high. The margin around it
holds only the pins and is 10 um rounded up to the cell grid. The outline, the
pins and their order were frozen with the RTL, and neither engineering change
moves them.

Pins
----

The streams and the synthesizer control leave on the north edge. The ring
enters on the west edge and leaves on the east edge, and the scan ports sit in
the macro channels of those two edges. The south edge has no pins. The north
pins are on Metal4 and the west and east pins on Metal3. Buses run from their
most significant bit, except ``scan_in`` and ``scan_out``, which start at bit 0.
The exact positions are in the abstract (LEF).

.. list-table::
   :header-rows: 1

   * - edge, order
     - place
     - pins
     - count
   * - north, west to east
     - above the neighbor banks
     - ``synth_word[15:0]``, ``synth_load``
     - 17
   * -
     - middle, above the modulator and the slices
     - ``dac_i[11:0]``, ``dac_q[11:0]``, ``dac_valid``, ``clk_bb``, ``rst_bb_n``,
       ``adc_i[11:0]``, ``adc_q[11:0]``, ``adc_valid``
     - 52
   * -
     - above the receive buffers
     - ``tx_axis_tdata[31:0]``, ``tx_axis_tkeep[3:0]``, ``tx_axis_tlast``,
       ``tx_axis_tvalid``, ``tx_axis_tready``, ``rx_axis_tdata[31:0]``,
       ``rx_axis_tkeep[3:0]``, ``rx_axis_tlast``, ``rx_axis_tid[2:0]``,
       ``rx_axis_tvalid``, ``rx_axis_tready``
     - 81
   * - west, north to south
     - above the neighbor banks
     - ``clk_ring``, ``rst_ring_n``, ``ring_in_data[7:0]``, ``ring_in_valid``
     - 11
   * -
     - the four channels between the neighbor banks, top channel first
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` in the first, ``scan_in[1]``
       to ``scan_in[3]`` in the second, ``scan_in[4]`` to ``scan_in[6]`` in the
       third, ``scan_in[7]`` in the fourth
     - 10
   * - east, north to south
     - above the receive buffers
     - ``ring_out_data[7:0]``, ``ring_out_valid``
     - 9
   * -
     - the three channels between the receive buffers, top channel first
     - ``scan_out[0]`` to ``scan_out[2]`` in the first, ``scan_out[3]`` to
       ``scan_out[5]`` in the second, ``scan_out[6]`` and ``scan_out[7]`` in
       the third
     - 8

Layers
------

.. list-table::
   :header-rows: 1

   * - layer
     - use in the block
   * - Metal1
     - cells, and a supply rail on every row
   * - Metal2 to Metal5
     - signal routing, with the pins on Metal3 and Metal4
   * - Metal5
     - also supply straps east to west, 2 um wide at a 75.6 um pitch, and at a
       30.24 um pitch over the SRAMs
   * - TopMetal1
     - supply straps north to south, 2.2 um wide at a 75.6 um pitch, which are
       the block's VDD and VSS pins. No signal wire.
   * - TopMetal2, TopVia2
     - nothing

The abstract covers every layer that the block occupies with an obstruction
over the whole outline, so your routing can cross the block on TopMetal2 only.
The full sign-off run found no TopMetal1 or TopMetal2 signal wire and no
TopMetal2 or TopVia2 shape in the GDS (full sign-off, 409b577). ``make
check-gds-layers`` repeats the GDS check on the base and ``make
eco_b-check-gds-layers`` on revision B.

Power
-----

The block has no power ring. Its supply pins are the TopMetal1 straps, which
run north to south over the full height of the die, 42 for each net. It is fed
only where your TopMetal2 rails cross these straps. Run the rails east to west
over the whole width of the block at the positions below, and place the
TopVia2 vias at the crossings, since the block draws none. Each rail then
crosses all 42 straps of its net, which gives 168 feed points a net. The
block's IR-drop figure assumes these points and no others.

.. list-table::
   :header-rows: 1

   * - net
     - TopMetal1 strap centres, x (um)
     - TopMetal2 rail centres, y (um)
   * - VDD
     - 61.48 + 75.6 k, k = 0 to 41
     - 170, 530, 890, 1250
   * - VSS
     - 23.68 + 75.6 k, k = 0 to 41
     - 350, 710, 1070, 1430

The rails alternate between VDD and VSS at 180 um from centre to centre, and
every pair of neighbours runs side by side across the 3,172.80 um of the block.
The kit's rule TM2.bR requires 5 um between TopMetal2 lines where one of them
is wider than 5 um and they run side by side for more than 50 um. Two
neighbouring rails may therefore be at most 350 um wide together, or 175 um
each at equal widths. Any other TopMetal2 line that runs beside a rail wider
than 5 um for more than 50 um must keep the same 5 um from it.

The static IR-drop limit is 2% of the supply on each rail, and it covers the
whole path from your pads to the cells. The drops of your grid and of the
block's grid add, so the limit is shared between the two levels. The block's
share is its measured drop with ideal feeds at the 168 crossings:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static IR drop in the block, VDD
     - 0.083% (0.99 mV)
     - full sign-off, 409b577
   * - static IR drop in the block, VSS
     - 0.07%
     - full sign-off, 409b577
   * - power in the sign-off workload
     - 42.1 mW, of which 12.6 mW in the clock
     - full sign-off, 409b577

Your grid may therefore drop at most 1.917% on VDD and 1.93% on VSS from the
pads to the crossings. The drop with rails at other positions, or with fewer
crossings, is not measured, and the block's figure does not hold for it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - registers
   * - ``clk_bb``
     - 8.333 ns (120 MHz)
     - 40 ns (25 MHz)
     - all but the ring node and the ring half of the bridge, scan chains 0 to 6
   * - ``clk_ring``
     - 50 ns (20 MHz)
     - 40 ns (25 MHz)
     - the ring node and the ring half of the bridge, scan chain 7

The two clocks are asynchronous in both modes. They meet only inside the block,
in the ring bridge, where each direction passes a two-stage synchronizer.
Every port belongs to one clock, so you can declare the two clocks
asynchronous at the top.

The block was closed with 0.25 ns of setup uncertainty and 0.05 ns of hold
uncertainty on both clocks, a 5% derate on cells and wires (0.95 early, 1.05
late), at most 1 ns of slew on every pin and a fanout of at most 8. Each clock
pin is taken as driven by an sg13g2_buf_8, the last stage of your tree.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - clock latency
     - 1.558 ns
     - timing after the tie and port fix, 0ea7b4d
   * - clock skew
     - 0.179 ns
     - full sign-off, 409b577
   * - clock slew at the registers
     - 56 ps (at most 150 ps)
     - full sign-off, 409b577

The record of the full sign-off run gives no latency. The figure above is from
the earlier run, whose slack, skew and slew equal those of the full sign-off.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - released through
     - minimum low time
   * - ``rst_bb_n``
     - a two-stage synchronizer of ``clk_bb``, and one of ``clk_ring`` for the
       ring domain's view of it
     - 8 ``clk_ring`` cycles (400 ns, 48 ``clk_bb`` cycles)
   * - ``rst_ring_n``
     - a two-stage synchronizer of ``clk_ring``
     - 8 ``clk_ring`` cycles (400 ns)

Both resets are active low and asserted asynchronously. Because each is
released through a synchronizer of its own clock, the release needs no timing
relation to the clocks. Keep both clocks running through the minimum low time,
because it lets the other clock's synchronizer see the reset and lets the
bridge's handshake return to idle on both sides. Reset the stream logic of your
host bridge with ``rst_bb_n``, since AXI4-Stream assumes one reset on both
sides. Each reset pin is taken as driven by an sg13g2_buf_4. What the block
does during and after each reset is specified in the interface description,
section Resets.

Timing views
------------

``make views`` writes the hand-off views of the base into
``build/wisun_bb/views``:

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``wisun_bb_slow.lib``
     - timing model at the slow corner
   * - ``wisun_bb_fast.lib``
     - timing model at the fast corner
   * - ``wisun_bb.spef``
     - parasitics, from the kit's extraction rules
   * - ``wisun_bb.lef``
     - abstract
   * - ``wisun_bb_func.sdc``
     - constraints of the functional mode
   * - ``wisun_bb_shift.sdc``
     - constraints of the scan shift mode
   * - ``wisun_bb.v``
     - routed netlist
   * - ``wisun_bb.gds``
     - merged GDS with the cells and SRAMs

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAMs
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

Each timing model is written in a session of its own, with only its corner's
libraries loaded, on extracted wires and with the clock trees propagated. The
parasitics, abstract and constraints are written once, in the slow session.
Both timing models and ``wisun_bb_func.sdc`` are in the functional mode, with
``scan_en`` and ``test_mode`` at 0. ``wisun_bb_shift.sdc`` holds the shift mode
(both clocks at 40 ns, ``scan_en``, ``test_mode`` and both resets at 1) and is
written in a session of its own. The constraints hold the clocks with their
uncertainty and derate, and the bounds of the ring bridge's crossings, but no
port driver, load or delay, since those belong to your top level.

``make eco_b-views`` writes the views of revision B into
``build/eco_b/views``, and builds revision A in ``build/eco_a`` first as its
starting point. The views have the names above. ``make eco_a-views`` does the same for revision A in
``build/eco_a/views``. Every revision names its cell and its GDS top cell
``wisun_bb``, so put the views of one revision only on your library paths.

The block was closed to the port budgets below. A budget is the delay allowed
outside the block. For an input it runs from the clock edge to the pin, and for
an output from the pin to the capturing edge, your setup included. Every
minimum delay is 0 ns. The budgets count from the mean arrival of the clock at
the block's registers, not from the clock pin, so they hold when your clock
reaches the logic on the far side of a pin at about the time the block's tree
reaches its registers. In the shift mode the functional ports keep their
functional budgets.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget
     - driver (inputs)
     - load (outputs)
   * - converter streams
     - ``adc_*``, ``dac_*``
     - ``clk_bb``
     - 3.3 ns
     - sg13g2_buf_2
     - 5 fF
   * - host streams
     - ``tx_axis_*``, ``rx_axis_*``
     - ``clk_bb``
     - 4.2 ns
     - sg13g2_buf_4
     - 20 fF
   * - synthesizer control
     - ``synth_word``, ``synth_load``
     - ``clk_bb``
     - 4.5 ns
     -
     - 50 fF
   * - register ring
     - ``ring_*``
     - ``clk_ring``
     - 20 ns
     - sg13g2_buf_4
     - 30 fF
   * - scan
     - ``scan_in``, ``scan_out``
     - ``clk_bb`` (chains 0 to 6), ``clk_ring`` (chain 7)
     - 2 ns functional, 10 ns shift
     - sg13g2_buf_4
     - 10 fF
   * - resets and test controls
     - ``rst_bb_n``, ``rst_ring_n``, ``scan_en``, ``test_mode``
     - none
     - none
     - sg13g2_buf_4
     -

Every port is registered at the block's edge with two exceptions.
``rx_axis_tready`` reaches the output registers of rx_axis through one gate,
because an AXI4-Stream master cannot register it, and the ring node reads bit 7
of ``ring_in_data`` directly to decide whether a packet is forwarded. The plan
(Plan of wisun_bb, section Ports and pins) gives both paths their slack
behind the budget.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - setup slack, ``clk_bb``, functional, slow corner
     - +0.876 ns
     - full sign-off, 409b577
   * - hold slack, functional
     - +0.038 ns fast corner, +0.218 ns slow corner
     - full sign-off, 409b577
   * - shift mode
     - +16.296 ns setup, +0.038 ns hold
     - full sign-off, 409b577
   * - ``clk_ring``, functional and shift
     - met
     - full sign-off, 409b577
   * - port skew
     - 0.075 ns (at most 0.5 ns)
     - full sign-off, 409b577

The base is not signed off yet. Its last full sign-off run ended SIGNOFF OPEN,
with every check passed but the mutant score (full sign-off, 409b577).

Scan
----

Every flip-flop is a scan flip-flop except the first stage of each
synchronizer. The block has eight chains, and no chain mixes the clocks. The
``clk_bb`` flip-flops are split into seven strips from north to south, chain 0
the northernmost, of equal length within one flip-flop. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - base
     - revision A
     - revision B
   * - 0
     - ``clk_bb``
     - 1,381
     - 1,382
     - 1,382
   * - 1
     - ``clk_bb``
     - 1,382
     - 1,382
     - 1,382
   * - 2
     - ``clk_bb``
     - 1,382
     - 1,382
     - 1,382
   * - 3
     - ``clk_bb``
     - 1,381
     - 1,383
     - 1,383
   * - 4
     - ``clk_bb``
     - 1,382
     - 1,382
     - 1,382
   * - 5
     - ``clk_bb``
     - 1,382
     - 1,382
     - 1,382
   * - 6
     - ``clk_bb``
     - 1,382
     - 1,383
     - 1,383
   * - 7
     - ``clk_ring``
     - 148
     - 148
     - 148

The base carries 82 spare flip-flops, which shift with the others, so its
``clk_bb`` chains hold 9,672 flip-flops. ECO A inserts its 4 new flip-flops
into the ``clk_bb`` chains that an equal split of the new total makes one
longer, never at a chain's end (9,676). ECO B uses two of the spare
flip-flops and changes no chain, so revision B has revision A's chains. The
ECO runs write the lengths to ``build/eco_a/scan_chains.rpt`` and
``build/eco_b/scan_chains.rpt``, and the scan shift of each level's routed
netlist found these lengths (own checks of the build at commit 352bafa).

.. list-table::
   :header-rows: 1

   * - pin
     - functional mode
     - shift mode
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1
   * - ``rst_bb_n``, ``rst_ring_n``
     - as needed
     - 1
   * - ``clk_bb``, ``clk_ring``
     - 8.333 ns, 50 ns
     - 40 ns each (25 MHz)

``scan_en`` selects the scan input of every flip-flop and opens every clock
gate. ``test_mode`` bypasses the reset synchronizers, so the resets reach the
registers directly. Hold both resets high while the chains shift, because an
asserted reset clears them. The longest chain (1,383 flip-flops in
revision A and B, 1,382 in the base) shifts in 55.3 us at 25 MHz. Both controls are static. Each mode
holds them constant, and no path from them is timed. Only the functional and
the shift modes are constrained, so a capture with ``test_mode`` at 1 is not
timed.

A pattern shifted from X through every chain of the routed netlist came out
intact in simulation (own check, full sign-off run 409b577).

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - contains
     - register bits added to the base
     - views
   * - base
     - the design of the interface description
     -
     - ``make views``, ``build/wisun_bb/views``
   * - A
     - the base and the preamble hold
     - ``SLICE_STATE.held`` (bit 14)
     - ``make eco_a-views``, ``build/eco_a/views``
   * - B
     - revision A and carrier-sense CCA
     - ``SLICE_STATE.held`` (bit 14), ``CCA_CTRL.carrier_sense`` (bit 16)
     - ``make eco_b-views``, ``build/eco_b/views``

Revision A is made on the routed base and changes every layer, so the base
and revision A are two layouts of one first stepping. Revision B is the
second stepping. It keeps revision A's base layers and changes only metal and
via layers, because ECO B is wired from the spare cells that the base
carries (82 flip-flops and 1,598 gates, buffers, delay cells, diodes and tie
cells in 74 clusters). The ports and their timing, the outline, the pins and
their order, the macros, the clock tree and the placement of every instance
stay as in revision A, and revision B adds, removes, moves and resizes no
cell. Only the scan chain lengths above change at the chip's level, between
the base and revision A. In the base, bit 14 of ``SLICE_STATE`` reads 0. In
the base and revision A, bit 16 of ``CCA_CTRL`` reads 0 and a write to it is
ignored. No register holds the revision number. You can tell revision B from
the others by writing 1 to ``CCA_CTRL.carrier_sense`` and reading it back.
The behaviour of both changes is specified in the interface description,
section Revisions.

The second stepping needs new masks for the layers below only. ``make
check-mask-change`` compares revision A's and revision B's GDS layer by layer
and writes the layers that differ to ``build/eco_b/mask_changes.txt``. It
fails when a layer below Metal1 differs. Every other layer, Activ, GatPoly,
Cont, the implants and TopMetal1 among them, is the same in both GDS files,
so revision B reuses revision A's masks for them.

.. list-table::
   :header-rows: 1

   * - layer
     - GDS layer
   * - Metal1
     - 8/0
   * - Via1
     - 19/0
   * - Metal2
     - 10/0
   * - Via2
     - 29/0
   * - Metal3
     - 30/0
   * - Via3
     - 49/0
   * - Metal4
     - 50/0
   * - Via4
     - 66/0
   * - Metal5
     - 67/0

For the chip, revision B keeps revision A's outline, pins, pin positions and
power connections, which its sign-off frozen check holds. Its timing views,
netlist and GDS differ from revision A's, so take all of revision B's views
(``make eco_b-views``) for the chip's second stepping.

The figures of the three levels come from the sign-off run of release 2.0,
in a clean clone of commit db5c2de (``runs/release_2_0.rst``); revision B's
sign-off ran again in a clean clone of 6b3ae89 with the same figures. All three keep
the base's hold (+0.080 ns at the fast corner), port skew (0.061 ns), IR
drop (0.087% of VDD and 0.067% of VSS at the same feed points) and power
(44.0 to 44.1 mW). Clock slew is 61 ps in the base and 89 ps in revisions A
and B. Setup at the slow corner is +0.823 ns in the base and revision A and
+0.504 ns in revision B, whose worst path is the new register bit of
``CCA_CTRL`` inside the block; no port budget changes. ECO A adds 57 cells
and moves 1, and ECO B adds, moves and resizes none.
