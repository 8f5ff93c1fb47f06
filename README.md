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

**Release 1.0** is declared at the commit that adds this text, with the
misses below standing open: the sign-off command ends SIGNOFF OPEN, not
SIGNOFF PASS, for the base and for both revisions, and nothing of this
release is signed off. The one open item of each is the mutant score over all
modules, which stands in `signoff/pending` with its figure and cause.

- Base: the closing run of `make signoff` in a clean clone of commit cfb9cd3
  (`runs/closing_signoff.rst`): SIGNOFF OPEN, 28 checks passed, mutants 23 of
  30 (26 needed). No input of the base's sign-off has changed since (the
  later commits change only the ECO flow, its records and the documents), and
  every build gives the same final DEF (md5 e511fe66).
- Revision A (the base and ECO A) and revision B (revision A and ECO B): one
  `make signoff SIGNOFF_LEVELS="wisun_bb_eco_a wisun_bb_eco_b"` in a clean
  clone of commit 7a7b286 built the base, both ECOs, their own checks and
  views, and ran the sign-off command on both revisions side by side
  (`runs/eco_runs.rst`). Revision B: SIGNOFF OPEN, 29 checks passed, mutants
  24 of 30. Revision A: SIGNOFF OPEN, 29 checks passed, mutants 23
  of 30. ECO A adds 56 cells (budget 64) and ECO B 40 (budget 41), and both
  netlists are proved equal to their patched RTL.

The base's sign-off was not run again beside the revisions', since three
sign-off runs side by side had nearly filled the machine's 47 GB of memory
before. The cells that the two ECOs added are shown in
`runs/wisun_bb_eco_cells.png`.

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

The base's figures come from the closing run in a clean clone of commit
cfb9cd3, and revision B's from its sign-off run in a clean clone of commit
7a7b286, unless a row names another run. Revision A's figures are in
`runs/eco_runs.rst`.

| target | specification | base | revision B (ECO A and B) | run |
|---|---|---|---|---|
| clk_bb setup, slow corner, 5% OCV | >= 0 at 8.333 ns | +0.876 ns | +0.756 ns (the new read path of `CCA_CTRL` bit 16) | clones of cfb9cd3 and 7a7b286 |
| hold, slow and fast corners | >= 0 | +0.038 ns fast, +0.218 ns slow | +0.038 ns fast, +0.218 ns slow | clones of cfb9cd3 and 7a7b286 |
| shift mode (25 MHz) | >= 0 | +16.296 ns setup, +0.038 ns hold | +16.296 ns, +0.038 ns | clones of cfb9cd3 and 7a7b286 |
| clk_ring | 50 ns | met in func and shift | met in func and shift | clones of cfb9cd3 and 7a7b286 |
| port skew, clock slew | sign-off limits | 0.075 ns (at most 0.5), 56 ps (at most 150) | 0.073 ns, 58 ps | clones of cfb9cd3 and 7a7b286 |
| power, workload | (reported) | 42.4 mW | 42.5 mW | clones of cfb9cd3 and 7a7b286 |
| transmit request to synth_load | <= 26 cycles | 22 cycles | 22 cycles | clones of cfb9cd3 and 7a7b286 |
| allocator commit | 1 cycle | 1 cycle | 1 cycle | clones of cfb9cd3 and 7a7b286 |
| allocator loop slack | >= 1.25 ns, slow corner | +2.734 ns | +1.760 ns (ECO A alone +1.774 ns) | own check, clean clones of cfb9cd3 and 7a7b286 |
| cells | about 32,000 (bar 64,000) | 61,364 after synthesis | ECO A adds 56 (budget 64), ECO B 40 (budget 41) | clones of cfb9cd3 and 7a7b286 |
| cells moved by an ECO | <= 300 | | 2 (A), 0 (B) | clones of cfb9cd3 and 7a7b286 |
| outline | 2:1, long edge north, 46% start | 3,152.64 x 1,576.26 um core, 48.3% after routing | the same outline, pins and order; 48.3% | clones of cfb9cd3 and 7a7b286 |
| static IR drop | <= 2% per rail | 0.082% VDD, 0.073% VSS, fed at the plan's 168 TopMetal2 crossings a net | 0.083% VDD, 0.073% VSS | clones of cfb9cd3 and 7a7b286 |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no TopMetal2 or TopVia2 shape in the GDS | the same | own check, both clones |
| DRC, LVS | clean, no waiver | 0 violations, LVS pass | 0 violations, LVS pass | clones of cfb9cd3 and 7a7b286 |
| gate-level simulation | every run, both netlists | pass, 4 starts each | pass (24 of 24 items) | clones of cfb9cd3 and 7a7b286 |
| scan | every chain shifts | 1,370/1,371 and 147 | 1,371 and 147 | own check, both clones |
| equivalence of the ECO netlist | proved against the changed RTL | | equivalent (two proofs each, A and B) | own check, clean clone of 7a7b286 |
| mutants | 26 of 30, 14 of 20 | 23 of 30 (**open**), 16 of 20 | 24 of 30 (**open**), 16 of 20 | clones of cfb9cd3 and 7a7b286 |
| coverage | 90% of lines and branches | 98.3% lines, 97.7% branches | 98.7% lines, 98.0% branches | clones of cfb9cd3 and 7a7b286 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`) with the revisions, the
receiver's performance and the outputs while not valid, the plan
(`doc/plan.rst`) with the engineering changes, the review tables
(`doc/design_review.rst`), the integration notes (`doc/integration.rst`),
reference models, the RTL with unit testbenches, the top-level testbench, the
constraints of the `func` and `shift` modes, and the flow from synthesis to
GDS and the hand-off views, for the base and for both revisions. Each
revision is made by a script on the routed database (`flow/eco_a.tcl`,
`flow/eco_b.tcl`) within the specification's cell and move budgets, its
netlist is proved equal to its patched RTL, and every check of the sign-off
command passes on it but the mutant score.

Open:

- the mutant score over all modules: 23 of 30 for the base and revision A,
  24 of 30 for revision B, against 26 (the bench catches the timing-recovery
  and reset-phase survivors; the rest change no output by reasoning that the
  tool's proof did not settle, see `signoff/pending`);
- the bench's runs take 41 to 53 s together against the 40 s that the sign-off
  command suggests, because the long receive run carries a 2,047-byte frame at
  300 kb/s (55 ms of simulated time);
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
| `eco_*-diff-bad` | the netlist difference's final comparison, on a change with one pin left on its old net |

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
