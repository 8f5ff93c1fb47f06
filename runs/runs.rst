Runs
====

One row per run that reached a stage worth recording. Figures are at the slow
corner (1.08 V, 125 C) unless the row says otherwise. WNS and TNS are setup
slack of ``clk_bb`` in mode ``func``; before the clock tree they use ideal
clocks and estimated wires, so they are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
   * - first placement (first_placement.rst)
     - 2ff2d04
     - detailed placement
     - +0.77
     - 0
     - not run
     - not run
     - not run
     - core 3,152.64 x 1,576.26 um, 47.4% placed
   * - first route and full sign-off (first_route.rst)
     - 2ff2d04 placement, RTL of 05808f5
     - GDS, full sign-off (SIGNOFF FAIL)
     - +0.849 sign-off
     - 0
     - +0.040 (fast corner)
     - 0
     - 0 (deck), 0 (router)
     - 48.3% utilization, 1,215,906 um2 of cells
   * - timing after the tie and port fix (retime_after_tie_fix.rst)
     - 0ea7b4d
     - GDS, sign-off slack, electrical and clocks
     - +0.876 sign-off
     - 0
     - +0.038 (fast corner)
     - 0
     - not run
     - 1,215,906 um2 of cells in the full run; not measured here

   * - repair stage trial on a copy, hold margin 0.08 ns (eco_stage_trial.rst)
     - 458a965 layout
     - routed copy repaired and routed again
     - +0.877 (flow)
     - 0
     - +0.125 (fast corner, flow)
     - 0
     - 0 (router)
     - 595 hold buffers added
   * - full sign-off with own checks (full_signoff.rst)
     - 07f684c, clean clone
     - GDS, full sign-off (SIGNOFF FAIL on two stale pending rows, mutants open)
     - +0.876 sign-off
     - 0
     - +0.038 (fast corner)
     - 0
     - 0 (deck), 0 (router)
     - 48.3% utilization, 1,216,856 um2 of cells

   * - second full sign-off (full_signoff.rst)
     - 409b577, clean clone
     - GDS, full sign-off (SIGNOFF OPEN, mutants open)
     - +0.876 sign-off
     - 0
     - +0.038 (fast corner)
     - 0
     - 0 (deck), 0 (router)
     - 48.3% utilization, 1,216,856 um2 of cells

   * - closing sign-off (closing_signoff.rst)
     - cfb9cd3, clean clone
     - GDS, full sign-off (SIGNOFF OPEN, mutants open)
     - +0.876 sign-off
     - 0
     - +0.038 (fast corner)
     - 0
     - 0 (deck), 0 (router)
     - 48.3% utilization, 1,216,856 um2 of cells
   * - ECO A on the base (eco_runs.rst)
     - 7a7b286, clean clone
     - GDS, full sign-off (SIGNOFF OPEN, mutants open)
     - +0.875 sign-off
     - 0
     - +0.038 (fast corner)
     - 0
     - 0 (deck), 0 (router)
     - 56 cells added, 7 removed, 2 moved
   * - ECO B on ECO A (eco_runs.rst)
     - 7a7b286, clean clone
     - GDS, full sign-off (SIGNOFF OPEN, mutants open)
     - +0.756 sign-off
     - 0
     - +0.038 (fast corner)
     - 0
     - 0 (deck), 0 (router)
     - 40 cells added, 4 removed, 0 moved
   * - release 1.1: base, revisions A and B at once (signoff_release_1_1.rst)
     - 64c1ecc, clean clone
     - GDS, full sign-off: base and A SIGNOFF OPEN (mutants), B stopped before gatesim and mutants ended
     - +0.876 (base), +0.875 (A) sign-off
     - 0
     - +0.038 (fast corner)
     - 0
     - 0 (deck), 0 (router)
     - DEFs e511fe66, 1d101f89, 9ededcbf as before
   * - release 2.0: spared base, revision A, metal-only revision B at once (release_2_0.rst)
     - db5c2de, clean clone
     - GDS, full sign-off of all three levels (SIGNOFF OPEN for the base and revision A, SIGNOFF FAIL for revision B)
     - +0.823 sign-off (base and A), +0.504 sign-off (B)
     - 0
     - +0.080 (fast corner, all three)
     - 0
     - 0 (deck), 0 (router)
     - 48.8% utilization, 1,680 spares, ECO A 57 cells added, ECO B none
   * - release 2.0, revision B with its own sign-off synthesis (release_2_0.rst)
     - 6b3ae89, clean clone
     - GDS again (DEFs as before), full sign-off of revision B (SIGNOFF OPEN, mutants)
     - +0.504 sign-off
     - 0
     - +0.080 (fast corner)
     - 0
     - 0 (deck), 0 (router)
     - 48.8% utilization, ECO B none added, moved or resized
   * - release 2.1: all three levels from an empty build folder (release_2_1.rst)
     - 16dc153 and c0c9957, clean clones
     - GDS, views and every own check of the three levels, no sign-off
     - not run (layouts as release 2.0)
     - not run
     - not run
     - not read
     - not run
     - DEFs 0a35cb94, f56dfd4b, 4677e70a as release 2.0, GDS equal apart from dates
   * - clock-gated base, trials 1 to 5 (gating_trial.rst)
     - 81ffe93 to f5d2618, working tree
     - GDS, sign-off power, slack, clocks, electrical (and equiv, rtl, crossings, size on trial 2)
     - +0.682 sign-off (trial 5)
     - 0
     - +0.073 sign-off (trial 5)
     - not read
     - not run
     - 48.0% utilization, 1,206 clock gates, 28.1 mW (trials 2 to 5)
   * - ECO A on the spared base (eco_b_metal.rst)
     - 438437c and uncommitted changes, working tree
     - GDS
     - +0.565 (flow, allocator at its floor)
     - 0
     - +0.032 (fast corner, flow)
     - not measured
     - 0 (router)
     - 56 cells added, 7 removed, 8 resized, 0 moved
   * - metal-only ECO B on the spared revision A (eco_b_metal.rst)
     - 438437c and uncommitted changes, working tree
     - GDS, sign-off frozen and goals
     - +0.513 (flow, allocator at its floor)
     - 0
     - +0.032 (fast corner, flow)
     - not measured
     - 0 (router)
     - no cell added, removed, moved or resized, 88 spares taken
   * - earlier ECO A and B, whole cones copied (superseded)
     - cfb9cd3, clean clone
     - GDS, sign-off without mutants and gate level
     - +0.877 and +0.878 sign-off
     - 0
     - +0.037 and +0.038 (fast corner)
     - 0
     - 0 (router), drc not finished
     - 285 and 131 cells added

   * - release 2.2: new RTL, new base, both ECOs again, sign-off of all levels (release_2_2.rst)
     - layouts of 352bafa, sign-off at a1c20c4
     - GDS, full sign-off of three levels (SIGNOFF OPEN, mutants)
     - +0.808 sign-off (all three levels)
     - 0
     - +0.073 (fast corner)
     - 2 tracks on 2 gcell edges (base's global route)
     - 0 (deck), 0 (router)
     - 48.8% utilization; ECO A 61 cells added, 1 moved; ECO B none

``runs/signoff.csv`` is written by the sign-off command with ``--record``
and holds the figures that its ``record`` check compares, from the release
2.2 run (``scripts/signoff_levels.sh build --record`` in a worktree of
commit a1c20c4).
