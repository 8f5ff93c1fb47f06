First route
===========

The first run of ``wisun_bb`` from the placed database to GDS took the
placement of commit 2ff2d04 (``runs/first_placement.rst``) through the clock
tree, global and detailed routing, fill and the GDS merge
(``make gds``), and then through one full sign-off run (``make signoff``,
``-j 6``). The netlist was synthesized before ``rtl/ring_node.sv`` changed in
commit 8e9cd94, so the layout holds the older ring node.

Stages
------

Each stage ran with 6 threads. Slack is from the flow's own timer: estimated
wires up to global routing, extracted wires after detailed routing, slow
corner 1.08 V and 125 C, fast corner 1.32 V and -40 C (SRAMs at -55 C). The
hold figures include the flow's extra hold margin at the SRAM clock pins
(0.15 ns of uncertainty there against the constraints' 0.05 ns), so sign-off
sees about 0.1 ns more at those pins.

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - WNS slow (ns)
     - hold slow (ns)
     - WNS fast (ns)
     - hold fast (ns)
   * - placed, ideal clocks
     - before this run
     - +0.77
     - not timed
     - not timed
     - not timed
   * - clock tree, before repair
     - in the next row
     - +0.690
     - -0.647 (TNS -76.6)
     - +2.582
     - -0.381 (TNS -54.9)
   * - clock tree, repaired
     - 44 s
     - +0.916
     - +0.187
     - +2.514
     - +0.050
   * - global route, before repair
     - in the next row
     - +0.895
     - -0.006
     - +2.833
     - -0.046 (TNS -0.37)
   * - global route, repaired
     - 12 s
     - +0.876
     - +0.190
     - +2.688
     - +0.031
   * - detailed route, extracted
     - 32 s
     - +0.880
     - +0.165
     - +2.709
     - +0.025
   * - fill, GDS merge
     - 4 s, 17 s
     - unchanged
     - unchanged
     - unchanged
     - unchanged

Setup TNS was 0 at every stage. Hold before repair failed mostly at the
SRAMs' data and address pins (``u_rx_buf3.u_sram/A_DIN[17]`` was the worst).

Clock tree and routing
----------------------

The tree of ``clk_bb`` has 2,040 buffers in 8 levels for 9,593 sinks, at most
8 loads a driver, with a latency of 1.35 to 1.62 ns and a slew of 86 ps at the
registers when it was built. ``clk_ring`` has 34 buffers for 150 sinks. The
tree builder clocked the SRAMs early on its own: after routing their clock
pins are reached in 1.21 to 1.45 ns at the slow corner, and the worst read path
(``u_rx_buf1.u_sram/B_DOUT[4]`` to ``u_rx_buf1.b_rdata[4]``) keeps 0.96 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global routing overflow
     - 0 (first route and after repair)
   * - gcell edges over the adjusted capacity
     - 0, then 2 after repair, each by 1 track with free tracks left
   * - usage of Metal2 to Metal5
     - 19%, tightest area 110% at (446, 1051) um beside ``u_nbr_bank4``
   * - router violations
     - 24,039 after the first pass, 0 from the second pass on
   * - antenna repair
     - 10 diodes after global routing, 200 jumpers and 20 diodes in detailed routing
   * - wire length, vias
     - 4,219,588 um, 537,315
   * - cell area, utilization
     - 2,397,804 um2 with the SRAMs, 48% of the core
   * - fill cells
     - 211,697 (fill_1 to fill_8, no decap)

The layer adjustments (Metal2 0.6, Metal3 0.5, Metal4 and Metal5 0.15) were
lowered from Metal2 0.65 after that setting left one edge beside
``u_nbr_bank4`` over the adjusted capacity. The global route stage fails on a
real overflow: with the signal layers cut to Metal2 and Metal3 it stopped with
the router's congestion error and wrote ``route_global_congested.odb``.

Sign-off
--------

The run (``build/signoff-full``, 2 h 10 min) ended ``SIGNOFF FAIL``: 23
checks passed, and bench, coverage, mutants, gatesim, rtl, electrical and
record failed. Placement, macros, grid, routing, antenna, drc, lvs, power, ir,
corners, parasitics, slack, clocks, sdc, constrained, exceptions, crossings,
equiv, structure and goals passed.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
   * - setup slack, slow / typical / fast (func)
     - +0.849 / +2.084 / +2.736 ns
   * - hold slack, slow / typical / fast
     - +0.175 / +0.096 / +0.040 ns
   * - clock latency, skew, slew
     - 1.46 ns, 0.174 ns, 55 ps
   * - router violations, vias
     - 0, 537,315
   * - cell area, utilization
     - 1,215,906 um2 without the SRAMs, 48.3%
   * - power, IR drop
     - 42.1 mW, 0.06% (fed over every TopMetal1 pin)

The failures and their lines:

* bench, coverage, mutants and gatesim on the synthesized netlist all fail the
  reset runs: ``run/test=reset_ring: BENCH FAIL a ring packet in the first
  clk_ring cycle after rst_ring_n rose went unanswered 26 of 26 times`` and
  ``run/test=reset_both: BENCH FAIL ring packet in the first cycle after the
  reset: status -1``. This is the ring node fault that commit 8e9cd94 mends in
  the RTL and the bench. ``rtl/ring_node.sv`` changed while this run was
  going, so the run read part of the new sources.
* rtl: ``71 of 9727 registers' next states differ from the RTL:
  u_ring_node.forwarding, u_ring_node.packet[0] ...``, with ``u_ring_node.armed``
  having no partner. The netlist is the one before that change.
* gatesim on the final netlist: ``final/test=rxlong: no verdict after 20
  minutes``, and the runs after it were not started.
* electrical: ``slew/func/slow_1p08V_125C: 42 pins over; worst
  u_hop_engine.u_hash.hash[3]$_DFF_P_/RESET_B 1.557 ns (at most 1)``, the same
  in shift mode, and ``port_buffers: 28 ports meet logic with no buffer or pad
  between: adc_q[0], dac_i[10], dac_i[11], dac_i[4], dac_i[5] and 23 more``.
  All 42 pins are on constant nets: the RESET_B pins of registers without a
  reset are tied high through chains of buffers and inverters behind tie
  cells, and one sg13g2_buf_1 of such a chain (``rebuffer559``) drives eight
  of them 970 um apart. The flow's timer leaves constant nets out of its slew
  checks, so no stage saw them.
* record: ``runs/signoff.csv has no row for wisun_bb``.

After the run the clock tree stage was changed in two ways. It folds every
buffer and inverter behind a tie cell into a tie cell of the right value and
then gives each load its own tie cell, and it buffers every port
(``buffer_ports``, and ``insert_buffer`` on ``test_mode``, which is under case
analysis). A rebuild from the current sources, ring node fix included, through
``make gds`` folded 676 such cells, routed with no overflow and no router
violation, and ended at +0.877 ns of setup and +0.242 ns of hold at the slow
corner and +0.038 ns of hold at the fast one (flow timer). A trace of its DEF
found no port that meets logic directly and no constant net behind a buffer or
inverter. That layout has not been through sign-off.

Not checked: the IR drop with the chip's real feed points (the run fed every
TopMetal1 pin), density (not asked for), the SRAMs inside (black boxes), and
the final netlist in gate simulation beyond the first runs.
