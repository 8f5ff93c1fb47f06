# wisun_bb

`wisun_bb` is the receive and transmit baseband of a multi-channel Wi-SUN FSK
router for sub-GHz bands, in IHP SG13G2 at 120 MHz. Four demodulator slices
listen on four channels of a 30 MS/s wideband converter stream at once, a hop
engine resolves a neighbor's unicast or broadcast channel with the FAN direct
hash channel function, a slot timer and slice allocator run the node's own
schedules, and a GFSK modulator drives the transmit stream. Frames move over
32-bit AXI4-Stream ports, and configuration arrives over a register ring on its
own clock. The block is flat, with twelve SRAM macros.

![routed layout](runs/wisun_bb_routed.png)

## Status

**Release 2.2** is the commit that adds `runs/release_2_2.rst`. It mends
two defects of the RTL and lays the design out again:

- `ALLOC_STAT` is now cleared in the cycle whose values the read returns, so
  that every reject and commit is reported by exactly one read (commit
  3d616dc). Bench run `alloc` ends with 1,500 rejected CCA requests against
  reads of `ALLOC_STAT` in random phase; the old RTL reported 1,491 of them,
  the new RTL all 1,500. A ring unit bench case checks the clear's cycle.
- The ring node takes the ring domain's view of `rst_bb_n` through a
  synchronizer of its own before `RING_STATUS` and `bb_reset_seen` use it
  (commit 6c59fc3). Sign-off's crossing check cannot see such a capture (it
  ends a reset at the synchronizers' clear pins), so its `rst_bb_n` and
  `rst_ring_n` entries are narrowed to the synchronizers and the own check
  `check-reset-capture` stands in: it failed on release 2.1's routed netlist
  at the two captures and passes on all three new levels (a 'tool:' row in
  `signoff/pending`).
- The base was laid out again by `make`, and revisions A and B were made
  again on it, after three fixes of the ECO scripts that the new base
  needed (the netlist difference, the repair's scope and the metal-only
  reach; `runs/release_2_2.rst`). The routed DEFs are base 48b226c1,
  revision A af72ef83 and revision B e850b120
  (`runs/release_2_2_digests.txt`, `make check-release-digests`).
- The interface description got one correction (when the CCA result is
  taken) and 24 closings of what it left open (commit 03b411c).

One sign-off run of all three levels side by side (`scripts/signoff_levels.sh
build --record`, five cores each) ran in a worktree of commit a1c20c4 on a
copy of the build folder whose layouts are those of the digests above; the
project's own checks ran in the main working tree on the same layouts
(`runs/release_2_2.rst`). No level ended SIGNOFF PASS:

| level | verdict | open |
|---|---|---|
| base, with spare cells | SIGNOFF OPEN, 27 checks passed | mutants 23 of 30 (26 needed), control 16 of 20 |
| revision A (base and ECO A, all layers) | SIGNOFF OPEN, 28 checks passed | mutants 23 of 30, control 16 of 20 |
| revision B (revision A and ECO B, metal and via layers only) | SIGNOFF OPEN, 28 checks passed | mutants 24 of 30, control 16 of 20 |

`lock` had nothing to compare in that worktree, as the locked limits are not
next to it; `signoff lock` in the main tree and CI's run of the function
checks compare them. The sign-off command still stops each surviving
mutant's proofs after 20 s of CPU (`prlimit --cpu=20` in this run's proof
logs), although its overview says that patience multiplies every time-out,
so the mutant rows in `signoff/pending` still start with 'tool:'. The same
mutations survived as in releases 1.1 and 2.0, but for revision B's control
survivor 111 (109 in release 2.0). Survivor 8 is explained by a
probe (`make probe-survivor-8`): it shifts slice 2's oscillator phase by one
table step at a rare retune, at an unchanged frequency, which the receiver
does not see.

Release 2.1 is commit f5c52b2, release 2.0 commit e96f757 (declared at
2ea64f9, its revision B's sign-off synthesis fixed at 6b3ae89), release 1.1
commit e19d2ef and release 1.0 commit 438437c; build each from its own
commit. `runs/release_2_0_digests.txt` records release 2.0's and 2.1's
layouts and is checked by `make check-release-digests` at f5c52b2.
Release 1.1's base has no spare cells and its revision B is an all-layer
change; `BASE_SPARES=0` and `signoff/wisun_bb_eco_b_all_layers.toml` still
describe that path, but revision A's frozen exceptions are the spared
base's, so build release 1.1 from its own commit.

The lower-power base by clock gating in synthesis (`make CLOCK_GATING=1`,
`doc/plan.rst` section Power, `runs/gating_trial.rst`) waits: its trials
were built on release 2.1's RTL and none has been built on release 2.2's.
The default of 0 builds release 2.2.

### RTL freeze

The RTL of release 2.2 is that of commit 6c59fc3, the last change to
`rtl/`; the pin order in `flow/pin_order.tcl` (last changed in commit
913be46) is unchanged. The 46% starting utilization gave a core of
3,152.64 x 1,576.26 um and a die of 3,172.80 x 1,598.94 um, which the
sign-off configuration holds as goals (the die area is a locked limit). The
engineering changes are patches in `eco/` that make applies to a copy under
`build/`, so that `make` still rebuilds the base's database byte for byte.

## Targets and results

Every figure below comes from the release 2.2 sign-off run at commit
a1c20c4 (`runs/release_2_2.rst`), unless a row names another run.

| target | specification | base | revision B (ECO A and B) |
|---|---|---|---|
| clk_bb setup, slow corner, 5% OCV | >= 0 at 8.333 ns | +0.808 ns | +0.808 ns |
| hold, slow and fast corners | >= 0 | +0.073 ns fast, +0.244 ns slow | +0.073 ns fast, +0.244 ns slow |
| shift mode (25 MHz) | >= 0 | +15.733 ns setup, +0.073 ns hold | +15.732 ns, +0.073 ns |
| clk_ring | 50 ns | met in func and shift | met in func and shift |
| port skew, clock slew | sign-off limits | 0.065 ns (at most 0.5), 61 ps (at most 150) | 0.065 ns, 79 ps |
| power, workload | (reported) | 44.2 mW | 44.3 mW |
| transmit request to synth_load | <= 26 cycles | 22 cycles | 22 cycles |
| allocator commit | 1 cycle | 1 cycle | 1 cycle |
| allocator loop slack | >= 1.25 ns, slow corner | +3.012 ns into the loop, +2.610 ns out of it (own check) | +1.820 ns (own check) |
| cells | about 32,000 (bar 64,000) | 61,456 after synthesis, and 1,680 spares (63,255 with revision A's netlist, own census) | ECO A adds 61 (budget 64), ECO B adds, moves and resizes none (budget 0) |
| cells moved by an ECO | <= 300 | | 1 (A), 0 (B) |
| outline | 2:1, long edge north, 46% start | 3,152.64 x 1,576.26 um core, 48.8% after routing | the same outline, pins and order |
| static IR drop | <= 2% per rail | 0.109% VDD, 0.063% VSS, fed at the plan's 168 TopMetal2 crossings a net | 0.109% VDD, 0.063% VSS |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no TopMetal2 or TopVia2 shape in the GDS | the same, and only Metal1 to Metal5 and Via1 to Via4 differ from revision A |
| DRC, LVS | clean, no waiver | 0 violations, LVS pass | 0 violations, LVS pass |
| gate-level simulation | every run, both netlists | pass | pass |
| scan | every chain shifts | 1,381/1,382 and 148 (own check) | 1,382/1,383 and 148 (own check) |
| equivalence of the ECO netlist | proved against the changed RTL | | equivalent (two proofs each, A and B, own check); sign-off `equiv` passed |
| resets as data | reset synchronizer outputs reach no flip-flop but through a synchronizer | pass (own check) | pass (own check) |
| mutants | 26 of 30, 14 of 20 | 23 of 30 (**open**), 16 of 20 | 24 of 30 (**open**), 16 of 20 |
| coverage | 90% of lines and branches | 98.3% lines, 97.7% branches | 98.7% lines, 98.0% branches |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`) with the revisions, the
plan (`doc/plan.rst`) with the engineering changes and the spare cells, the
review tables (`doc/design_review.rst`), the integration notes
(`doc/integration.rst`, with the second stepping's mask-change list),
reference models, the RTL with unit testbenches, the top-level testbench, the
constraints of the `func` and `shift` modes, and the flow from synthesis to
GDS and the hand-off views, for the base and for both revisions. The base
carries 1,680 spare cells, which a census checks through every stage. ECO A
is made by a script on the routed base within the specification's cell and
move budgets, and ECO B by a script on revision A that wires spare cells and
changes only metal and via layers (no cell added, moved or resized, and only
Metal1 to Metal5 and Via1 to Via4 differ from revision A's GDS), with an
antenna step that ties free spare diodes. Each
revision's netlist is proved equal to its patched RTL by the project's own
proofs, a one-cell fault in either change is refuted at its register, and
every check of the sign-off command passes on each level but the
mutant score. Every reject and commit of the allocator is reported by one
read of `ALLOC_STAT`, and no logic samples a reset synchronizer's output
but through a synchronizer.

Open:

- the mutant score over all modules: 23 of 30 for the base and revision A
  and 24 of 30 for revision B in the release 2.2 run, against 26. The survivors change no
  output by reasoning that the sign-off command's proofs do not settle within
  their fixed limit (see `signoff/pending` and the run records);
- sign-off's crossing check cannot see a flip-flop that samples a reset's
  asynchronous assertion (a 'tool:' row in `signoff/pending`); the own check
  `check-reset-capture` stands in for it;
- survivor 8 changes slice 2's oscillator phase by one table step at a rare
  retune and nothing else that the probe saw; only the energy's rounding
  could show it, which the bench compares within 4%, since the specification
  gives no bit-exact datapath;
- the bench's runs take 59 s (base) and 62 s (revision A) under the load of
  three sign-off runs, against the 40 s that the sign-off command suggests,
  because the long receive run carries a 2,047-byte frame at 300 kb/s and run
  `alloc` now carries the 1,500-request burst;
- the metal-only mapping binds a cell by a room's reach only where the cell
  reads a register of the room or feeds one; a cell that reads a
  combinational net of the allocator's loop gets the core's reach, and the
  allocator loop check (+1.820 ns on revision B) is what guards that loop;
- the metal-only script's repair branch that takes a spare buffer for a slew
  or setup miss has not run on any case (the delay-cell branch and the
  antenna step ran once each, on planted cases);
- the revisions' own final proofs, which let registers pair by behaviour,
  end INCONCLUSIVE on the bad copies that the paired proof refutes, so the
  refuted case shows the paired proof at work, not the final proof; the old
  must-fail case (`eco_*-equiv-bad`) still ends INCONCLUSIVE too, and a
  scratch run of revision B's with both resets named (held for 4 ticks)
  ended INCONCLUSIVE as well, its search budget spent after 11 minutes;
- nothing is signed off: only SIGNOFF PASS would sign a level off.

The cell count is twice the plan's estimate (see `doc/plan.rst`, Size).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference models' self-tests, checks the generated files against
their generators, runs the unit testbenches, the top-level bench and the
four-state reset check (which must also fail on a bad copy of the RTL) in the
simulator, runs the sign-off command on the sources (`lock`, `design`,
`bench`, `coverage`, `mutants`), takes the design through synthesis,
floorplan, power grid, scan insertion and global placement, checks the
placed design in both modes and against the floorplan targets (and sees both
checks fail on a bad input), checks that the reset synchronizers' outputs
reach no flip-flop but through a synchronizer (and sees that fail with the
ring node's synchronizer bypassed), proves the placed netlist equal to the
RTL, and runs the sign-off command's early checks on the placed design.

`make signoff` builds the design to GDS and the hand-off views, runs the
project's own checks and then the whole sign-off command
(`SIGNOFF_RECORD=--record` writes its figures to `runs/signoff.csv`). The
own checks, each with a bad input on which it must fail, are:

| target | what it checks |
|---|---|
| `check-final` | floorplan, pins, layers, scan chains and utilization of the routed DEF |
| `check-gds-layers` | no TopMetal2 or TopVia2 shape in the merged GDS |
| `check-eco-room` | allocator loop slack and free room around `slice_allocator` and `cca_decision` |
| `scan-shift` | a pattern through every scan chain of the routed netlist, from X |
| `reset-x` | no output unknown after each reset, in four-state RTL simulation |
| `check-reset-capture` | the outputs of the reset synchronizers, asserted asynchronously, reach only reset pins, their own chain, scan data pins and the first stages of the listed synchronizers (sign-off's crossing check ends a reset at the synchronizers' clear pins and cannot see this) |
| `eco_*-equiv` | the revision's netlist against its patched RTL, in two proofs |
| `eco_*-equiv-cell-bad` | a register-by-register proof refutes a copy of the revision's netlist with one cell of the change complemented, at the register that it drives, and passes the netlist itself |
| `eco_*-frozen-list` | the revision's frozen exceptions against what its ECO changed |
| `eco_*-diff-bad` | the netlist difference's final comparison, on a change with one pin left on its old net |
| `check-mask-change` | the mask layers that revision B changes against revision A, none below Metal1 |
| `check-eco-spares-bad` | the count of free spares of each function within reach of each ECO room |
| `check-spares` | the census of every spare cell in each base stage and in both revisions, and the cells with the spares against the size bar |
| `eco_b-metal-bad` | the metal-only ECO stops at a spare out of reach and at a moved filler |
| `eco_b-metal-cases` | the metal-only ECO's antenna step and a repair round act on a case each, and the results stay metal-only |
| `check-release-digests` | the three final DEFs and GDS files (date records blanked) against release 2.2's record, `runs/release_2_2_digests.txt` (release 2.0's record, `runs/release_2_0_digests.txt`, is checked by this target at commit f5c52b2) |

The base carries spare cells (`BASE_SPARES=1`, the default), and ECO B is
made from spares alone, as wires and vias (`ECO_B_METAL`, which follows
`BASE_SPARES`). `make eco_a` and `make eco_b` build the two revisions on the
routed base (`eco_*-own-checks` and `eco_*-views` for their checks and
views). `make signoff` runs the sign-off command on the base and revision A
side by side and on revision B once the first of them has ended; the release
2.0 and 2.2 runs set all three to start at once on five cores each, on the command
line (`SIGNOFF_LEVELS` chooses the levels, and each level's memory is
sampled into `build/signoff-LEVEL.memory`). Revision B's sign-off reads
`build/eco_b/signoff_synth/synth.v` (`make eco_b-signoff-synth`), a
synthesis of its RTL with the base's full cell set. `make probe-survivor-8`
is a probe, not a check: it runs rxlong on a copy of the RTL with the sign-off
draw's mutant 8 and prints where its oscillator phase leaves the RTL's.
`make views` writes the GDS, netlist, LEF,
SPEF, the constraints of both modes and a timing model for each corner to
`build/wisun_bb/views`. `make place`, `make route`
and `make gds` stop at those stages. Results go to `build/`, which may be a
link to a cache folder.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, whose verdict is the project's sign-off;
- the team's synthesis, place-and-route, simulation and equivalence tools,
  whose versions and use are in `tools/README.rst`;
- OpenROAD (layout pictures), Verilator (the sign-off bench runs), KLayout
  with its Python module, `patch`, Python 3 with NumPy, and Z3 (the proofs of
  the ECO netlist difference).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `eco/` | the engineering changes as patches to a copy of the sources, and the points where each enters the base |
| `tests/` | unit testbenches, own test inputs (`cases/`), cell models for simulation |
| `model/` | reference models and generators |
| `constraints/` | SDC by mode |
| `flow/` | stage scripts and settings |
| `tools/` | the tool layer |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, plan, review |
| `runs/` | run table, run records, pictures and report excerpts |
