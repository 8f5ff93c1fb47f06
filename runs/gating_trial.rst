Trials of the clock-gated base
==============================

These trials took the base through synthesis with clock gates from register
enables (``make CLOCK_GATING=1``, ``doc/plan.rst``, section Power) and on to
GDS, in a working tree beside main, each with the flow of the commit named
and the changes that the next commits add. Sign-off ran only the checks
named below, so nothing of them is signed off. Power is sign-off's
``power_mw`` on the unchanged workload; the base's 44.0 mW is from the
release 2.0 run of db5c2de.

Synthesis
---------

Every synthesis of the whole design first inserted no gate, although the unit
``config_registers`` alone got 278 gates for 1,273 bits. Taking the
constraints apart, one part at a time, found the cause: with input delays on
all four of ``rst_bb_n``, ``rst_ring_n``, ``scan_en`` and ``test_mode`` the
synthesis gated 5,461 bits, with either pair alone none. The synthesis script
now gives those ports an input delay of 0 ns for synthesis alone.

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - clock gates
     - gated bits
   * - release 2.1 (no gating)
     - 61,376
     - 7
     - 0
   * - gating on, constraints as they are
     - 61,376
     - 7
     - 0 (1,015 bits read as having a late or untimed enable)
   * - the four ports timed for synthesis
     - 51,158
     - 1,216
     - 5,461
   * - the same, allocator and CCA decision left out (trials 1 to 4)
     - 51,352
     - 1,206
     - 5,413

1,197 of the 1,199 new gates drive four or five flops, none drives a flop of
``u_slice_allocator`` or ``u_cca_decision``, and the scan swap step moved
their test enables from a tie net onto ``scan_en``::

    scan swap: 1206 clock gates, 1199 test enables moved to scan_en, 0 tie cells removed

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - core (um)
     - setup, slow
     - hold, fast
     - power
     - electrical
   * - release 2.0 base (db5c2de)
     -
     - 3,152.64 x 1,576.26
     - +0.823
     - +0.080
     - 44.0 mW
     - pass
   * - trial 1 (81ffe93)
     - gating
     - 3,114.72 x 1,557.36
     - +0.829 (flow)
     - +0.075 (flow)
     - 27.6 mW
     - not run
   * - trial 2 (bf2443a)
     - frozen core
     - 3,152.64 x 1,576.26
     - +0.718
     - +0.087
     - 28.1 mW
     - 12 SCE pins over 1 ns
   * - trial 3
     - late repair of case-analysis nets
     - the same
     - +0.718
     - +0.087
     - not run
     - the same 12 pins
   * - trial 4
     - slew repair with case analysis lifted
     - the same
     - +0.636
     - +0.081
     - 28.1 mW
     - 3 pins over 1 ns (a gate input and a scan data pin)
   * - trial 5 (f5d2618)
     - the late repairs with a slew margin of 20%
     - the same
     - +0.682
     - +0.073
     - 28.1 mW (28.056)
     - pass (19 of 19)

Trial 1 found that the floorplan step sized the core from the netlist's
area, so the smaller gated netlist gave a smaller core and die. The settings
now hold the frozen core, and the ungated base's DEF stays 0a35cb94 with it.

Trial 2 ran ``signoff run --only power,slack,clocks,electrical,equiv,rtl,crossings,size``
on its layout.
Every check passed but ``electrical``::

    PASS  size         2 of 2 items passed, 14 s
    PASS  crossings    9 of 9 items passed, 113 s
    PASS  equiv        6 of 6 items passed, 161 s
    FAIL  electrical   17 of 19 items passed, 270 s
            fail slew/func/slow_1p08V_125C: 12 pins over; worst u_nbr_bank4.rdata[7]$_DFF_P_/SCE 1.148 ns (at most 1), ...
    PASS  slack        36 of 36 items passed, 272 s
    PASS  clocks       16 of 16 items passed, 501 s
    PASS  rtl          7 of 7 items passed, 856 s
    PASS  power        4 of 4 items passed, 1200 s
    figures: synth_cells=51340 power_mw=28.054 period_ns=8.333 setup_slack_ns=0.71823 hold_slack_ns=0.08669

The 12 pins hang on one repair buffer of the ``scan_en`` tree (a buf_1 with
five loads, one of them a gate). The flow's timer put 0.041 ns at the worst
pin, because ``scan_en`` is held by case analysis and the timer gives a
constant net no slew. Trial 3 gave the repair after the tree and after global
routing the option that buffers case-analysis nets, which changed nothing.
Trial 4 lifts the case analysis of ``scan_en`` and ``test_mode`` for one
more repair after global routing, where the late repair options are given
(with gating only), and reads the constraints again. That cleared the test
enables, and left three other pins just over the limit (1.101 ns at worst),
which the flow's estimate had put under it. Trial 5 gave the late repairs a
slew margin of 20%, and ``signoff run --only electrical,slack,clocks,power``
passed every item::

    PASS  electrical   19 of 19 items passed, 264 s
    PASS  slack        36 of 36 items passed, 265 s
    PASS  clocks       16 of 16 items passed, 476 s
    PASS  power        4 of 4 items passed, 1108 s
    figures: power_mw=28.056 period_ns=8.333 setup_slack_ns=0.68243 hold_slack_ns=0.073182

Trial 5's final DEF is 5ff45efa, with a utilization of 48.0% of the frozen
core. Its hold of +0.073 ns at the fast corner is 7 ps below the base's.

The tree builder more than doubled the ``clk_bb`` tree in trial 1 (3,863
buffers, 2,317 of them leaves, against 1,645 and 1,301) and made 2,443 in
trial 2, because each gate becomes a sink of the root tree and many gates'
four or five flops got a buffer of their own. Its latency spread was 278 ps
(223 ps in the base). The flow inserted 752 hold buffers after global
routing in trial 2, against 551 in the base.

Power of trial 1 by kind, from ``make power-breakdown``:

.. list-table::
   :header-rows: 1

   * - kind
     - base (mW)
     - trial 1 (mW)
   * - flip-flops
     - 26.67
     - 13.12
   * - clock buffers
     - 13.75
     - 9.53
   * - clock gates
     - 0.02
     - 1.49
   * - other logic
     - 2.60
     - 2.51
   * - SRAM macros
     - 0.55
     - 0.55
   * - spare cells
     - 0.43
     - 0.43
   * - total
     - 44.01
     - 27.62

``u_config_registers`` fell from 6.39 to 0.06 mW, and the slices from 13.8 to
8.7 mW.

What was not run
----------------

On the trials, only the sign-off checks above ran, and of the own checks the
floorplan check (36 passed on trials 2, 4 and 5, with every gate's test
enable on ``scan_en``) and, on trial 4's netlist, scan shift, which passed on
every chain. Equivalence, RTL, crossings and size ran on trial 2 only. DRC, LVS, gate-level simulation, IR drop, the four-state reset check
on a gated netlist, the ECO room check and the census were not run, and
revisions A and B were not made on a gated base. One try of ECO A on trial
5's base (``make CLOCK_GATING=1 eco_a``) stopped in the netlist difference:
after its four new registers and 284 candidates for the change's points that
matched on the vectors but not in the solver, ``scripts/eco_diff.py`` ended
with Python's RecursionError in its simulation (``value``, line 190), whose
limit the script sets to 1,000,000 frames. A scratch search found no
combinational loop in either netlist as the script reads them, so the loop
is most likely one that the script's own candidate cells close; this was not
traced further. That script has to take gated netlists before ECO A can be
made on this base.
