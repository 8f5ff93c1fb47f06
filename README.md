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

The design is **not signed off**, and release 1.0 is not declared. The
closing run of `make signoff` for the base, in a clean clone of commit
cfb9cd3 (`runs/closing_signoff.rst`), is the source of the base's figures
below unless a row names another run. Its open item is the mutant score, which
stands in `signoff/pending` with its cause. The two engineering changes are
built, proved equivalent to their RTL and pass every own check, but their
sign-off runs left out the mutant and gate-level checks, and their cell counts
exceed the specification's budgets (`runs/eco_runs.rst`).

### RTL freeze

The RTL is frozen as of commit 11e8aa7, the last change to `rtl/`. The pin
order in `flow/pin_order.tcl` (last changed in commit 913be46) is frozen with
it. The 46% starting utilization gave a core of 3,152.64 x 1,576.26 um and a
die of 3,172.80 x 1,598.94 um, which the sign-off configuration holds as goals
(the die area is a locked limit). The engineering changes are patches in
`eco/` that make applies to a copy under `build/`, so that `make` still
rebuilds the base's database byte for byte (final DEF md5 e511fe66 in every
build since commit 458a965).

## Targets and results

The base's figures come from the closing run and the revision's from its own
sign-off run in the same clean clone of commit cfb9cd3 (`runs/eco_runs.rst`),
which left out the mutant and gate-level checks.

| target | specification | base | revision B (ECO A and B) | run |
|---|---|---|---|---|
| clk_bb setup, slow corner, 5% OCV | >= 0 at 8.333 ns | +0.876 ns | +0.878 ns | clean clone of cfb9cd3 |
| hold, slow and fast corners | >= 0 | +0.038 ns fast, +0.218 ns slow | +0.038 ns fast, +0.217 ns slow | clean clone of cfb9cd3 |
| shift mode (25 MHz) | >= 0 | +16.296 ns setup, +0.038 ns hold | +16.296 ns, +0.038 ns | clean clone of cfb9cd3 |
| clk_ring | 50 ns | met in func and shift | met | clean clone of cfb9cd3 |
| port skew, clock slew | sign-off limits | 0.075 ns (at most 0.5), 56 ps (at most 150) | pass (clocks check) | clean clone of cfb9cd3 |
| power, workload | (reported) | 42.4 mW | power check passed | clean clone of cfb9cd3 |
| transmit request to synth_load | <= 26 cycles | 22 cycles | 22 cycles | clean clone of cfb9cd3 |
| allocator commit | 1 cycle | 1 cycle | 1 cycle | clean clone of cfb9cd3 |
| allocator loop slack | >= 1.25 ns, slow corner | +2.734 ns | +1.546 ns (ECO A alone +1.637 ns) | own check, clean clone of cfb9cd3 |
| cells | about 32,000 (bar 64,000) | 61,364 after synthesis | ECO A adds 285, ECO B 131 (**over** the budgets of about 64 and 41) | clean clone of cfb9cd3 |
| cells moved by an ECO | <= 300 | | 2 (A), 0 (B) | clean clone of cfb9cd3 |
| outline | 2:1, long edge north, 46% start | 3,152.64 x 1,576.26 um core, 48.3% after routing | the same outline, pins and order | closing run, cfb9cd3 |
| static IR drop | <= 2% per rail | 0.082% VDD, 0.073% VSS, fed at the plan's 168 TopMetal2 crossings a net | not run | closing run, cfb9cd3 |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no TopMetal2 or TopVia2 shape in the GDS | the same | own check, both revisions |
| DRC, LVS | clean, no waiver | 0 violations, LVS pass | LVS pass; DRC not finished | clean clone of cfb9cd3 |
| gate-level simulation | every run, both netlists | pass, 4 starts each, on this commit's bench | not run | closing run, cfb9cd3 |
| scan | every chain shifts | 1,370/1,371 and 147 | 1,371 and 147 | own check, both revisions |
| equivalence of the ECO netlist | proved against the changed RTL | | equivalent (two proofs each) | own check, both revisions |
| mutants | 26 of 30, 14 of 20 | 23 of 30 (**open**), 16 of 20 | not run | closing run, cfb9cd3 |
| coverage | 90% of lines and branches | 98.3% lines, 97.7% branches | pass on revision A; not finished on B | clean clone of cfb9cd3 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`) with the revisions, the
receiver's performance and the outputs while not valid, the plan
(`doc/plan.rst`) with the engineering changes, the review tables
(`doc/design_review.rst`), the integration notes (`doc/integration.rst`),
reference models, the RTL with unit testbenches, the top-level testbench, the
constraints of the `func` and `shift` modes, and the flow from synthesis to
GDS and the hand-off views, for the base and for both revisions. Each
revision is made by a script on the routed database (`flow/eco_a.tcl`,
`flow/eco_b.tcl`), and its netlist is proved equal to its patched RTL.

Open:

- the mutant score over all modules (the bench now catches the timing-recovery
  and reset-phase survivors; the rest change no output by reasoning that the
  tool's proof did not settle, see `signoff/pending`);
- the cells that each ECO adds, which exceed the specification's budgets,
  because the netlist difference copies whole changed cones from the
  resynthesized RTL (`signoff/pending`);
- the revisions' mutant and gate-level checks, ECO A's DRC, routing, power
  and IR checks, ECO B's DRC, IR, macros and coverage checks (not finished
  when this commit was made), and the sign-off verdicts of both revisions;
- the bench's runs take 44 to 53 s together against the 40 s that the
  sign-off command suggests, because the long receive run carries a 2,047-byte frame at
  300 kb/s (55 ms of simulated time);
- release 1.0.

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
checks fail on a bad input), proves the placed netlist equal to the RTL, and
runs the sign-off command's early checks on the placed design.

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
| `eco_*-equiv` | the revision's netlist against its patched RTL, in two proofs |
| `eco_*-frozen-list` | the revision's frozen exceptions against what its ECO changed |

`make eco_a` and `make eco_b` build the two revisions on the routed base
(`eco_*-own-checks` and `eco_*-views` for their checks and views), and `make
signoff` runs the sign-off command on the base and both revisions side by side
(`SIGNOFF_LEVELS` chooses them). `make views` writes the GDS, netlist, LEF,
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
  with its Python module, `patch`, and Python 3 with NumPy.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench |
| `eco/` | the engineering changes as patches to a copy of the sources |
| `tests/` | unit testbenches, own test inputs (`cases/`), cell models for simulation |
| `model/` | reference models and generators |
| `constraints/` | SDC by mode |
| `flow/` | stage scripts and settings |
| `tools/` | the tool layer |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, plan, review |
| `runs/` | run table, run records, pictures and report excerpts |
