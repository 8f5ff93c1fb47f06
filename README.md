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

**Release 2.1** is the commit that adds `runs/release_2_1.rst`. It keeps
release 2.0's RTL, bench, limits and routed layouts, and adds three things
(`runs/release_2_1.rst`):

- a must-fail equivalence case for each revision that ends in a
  counterexample (`eco_a-equiv-cell-bad`, `eco_b-equiv-cell-bad`): one cell
  of the change given the complementary function is refuted in frame 1 at
  the register that it drives, by a register-by-register proof;
- an antenna step in the metal-only script, which ties free spare diodes to
  rerouted nets, and a run of it and of a repair round on a case each
  (`make eco_b-metal-cases`), both of which stayed metal-only;
- a check of the three levels' final DEFs and GDS files against release
  2.0's digests (`make check-release-digests`). Two clean clones with empty
  build folders, at commits 16dc153 and c0c9957, rebuilt all three levels
  and every own check from committed files, and matched the record byte for
  byte (DEFs) and apart from date records (GDS).

No routed DEF changed, so the sign-off results of release 2.0 stand for
release 2.1, and no level is signed off.

**Release 3.0**, a lower-power base by clock gating in synthesis at frozen
RTL, is in progress and not released. `make CLOCK_GATING=1` builds it; the
default of 0 still builds release 2.1's base and revisions byte for byte.
The plan and its review are in `doc/plan.rst` (section Power) and
`doc/design_review.rst` (cases G1 to G11). The fifth trial of the gated
base drew 28.1 mW against 44.0 mW on the sign-off workload, and passed
sign-off's slack, clocks, electrical and power checks, at commit f5d2618; the
second trial also passed equivalence, RTL, crossings and size
(`runs/gating_trial.rst`). Revisions A and B have not
been made on it, and the table below holds none of its figures. Release 2.0 was declared at commit
2ea64f9, and its revision B's sign-off synthesis was fixed at commit 6b3ae89
on the same layouts, so build release 2.0 from commit e96f757, which records
that fix's run. Release 2.0 builds the base with 1,680 spare cells and
makes revision B in a second stepping as a change of metal and via layers
alone on revision A (`doc/plan.rst`, section Spare cells). One `make signoff
SIGNOFF_RECORD=--record` in a clean clone of commit db5c2de ran every own
check and the sign-off command on all three levels side by side
(`runs/release_2_0.rst`). Revision B's equivalence check failed there, and
its sign-off ran again at commit 6b3ae89 with a sign-off synthesis of its own
(same record, section "Revision B with its own sign-off synthesis"). No level
ended SIGNOFF PASS.

| level | verdict | open |
|---|---|---|
| base, with spare cells | SIGNOFF OPEN, 28 checks passed (release 2.0 run, db5c2de) | mutants 23 of 30 (26 needed), control 16 of 20 |
| revision A (base and ECO A, all layers) | SIGNOFF OPEN, 29 checks passed (release 2.0 run, db5c2de) | mutants 23 of 30, control 16 of 20 |
| revision B (revision A and ECO B, metal and via layers only) | SIGNOFF OPEN, 29 checks passed (revision B's run, 6b3ae89) | mutants 24 of 30, control 16 of 20 |

In the release 2.0 run, revision B ended SIGNOFF FAIL because its
equivalence check left 20 registers' next states undecided, the quotient bits
of the hop engine's two reducers: its sign-off synthesis was the spare-mix
synthesis of the whole changed RTL, whose dividers differ in structure from
revision A's, which the routed revision B keeps. Since commit 6b3ae89 the
sign-off reads a synthesis of revision B's RTL with the base's full cell set
(`make eco_b-signoff-synth`), as revision A's is made. Revision B's sign-off
then ran again in a clean clone of 6b3ae89 on the same layout (its DEF
4677e70a came out byte for byte again), and ended SIGNOFF OPEN: `equiv`
passed, and so did every other check but the mutant score, with no cell
added, moved or resized, `base_layers` frozen, DRC and LVS clean, setup
+0.504 ns and hold +0.080 ns.

The sign-off command still stops each survivor's proofs after 20 s of CPU
(its command lines in this run show `prlimit --cpu=20`, as at patience 3 and
20 before), although its overview says that patience multiplies every
time-out, so the mutant rows in `signoff/pending` still start with 'tool:'.
The RTL and the bench are those of release 1.1, and the base and revision A
left the same survivors as there, and revision B those of its run at
438437c. Survivor 8 is now explained by a probe
(`make probe-survivor-8`): it shifts slice 2's oscillator phase by one table
step at a rare retune, at an unchanged frequency, which the receiver does not
see; the earlier account of a 78 kHz detour described another mutation.

Release 1.1 is commit e19d2ef and release 1.0 commit 438437c. Release 1.1's
base has no spare cells and its revision B is an all-layer change. Built from
this commit, `BASE_SPARES=0` gives that base again, with revision B by the
all-layer script (`signoff/wisun_bb_eco_b_all_layers.toml`), but revision A's
frozen exceptions in `signoff/wisun_bb_eco_a.toml` are now the spared base's,
so build release 1.1 from its own commit.

### RTL freeze

The RTL is frozen as of commit 11e8aa7, the last change to `rtl/`. The pin
order in `flow/pin_order.tcl` (last changed in commit 913be46) is frozen with
it. The 46% starting utilization gave a core of 3,152.64 x 1,576.26 um and a
die of 3,172.80 x 1,598.94 um, which the sign-off configuration holds as goals
(the die area is a locked limit). The engineering changes are patches in
`eco/` that make applies to a copy under `build/`, so that `make` still
rebuilds the base's database byte for byte. The spare stage of release 2.0
changes the base's layout, not its RTL (final DEF md5 0a35cb94 at db5c2de,
e511fe66 in release 1.1).

## Targets and results

Every figure of the base below comes from the release 2.0 run in a clean
clone of commit db5c2de, and every figure of revision B from its sign-off
run in a clean clone of commit 6b3ae89 (both in `runs/release_2_0.rst`),
unless a row names another run. Revision B's figures in the release 2.0 run
were the same. Revision A's figures are in the same record.

| target | specification | base | revision B (ECO A and B) |
|---|---|---|---|
| clk_bb setup, slow corner, 5% OCV | >= 0 at 8.333 ns | +0.823 ns | +0.504 ns (the new register bit, into a used spare flop) |
| hold, slow and fast corners | >= 0 | +0.080 ns fast, +0.304 ns slow | +0.080 ns fast, +0.304 ns slow |
| shift mode (25 MHz) | >= 0 | +16.284 ns setup, +0.080 ns hold | +16.283 ns, +0.080 ns |
| clk_ring | 50 ns | met in func and shift | met in func and shift |
| port skew, clock slew | sign-off limits | 0.061 ns (at most 0.5), 61 ps (at most 150) | 0.061 ns, 89 ps |
| power, workload | (reported) | 44.0 mW (42.4 mW without spares in release 1.1) | 44.1 mW |
| transmit request to synth_load | <= 26 cycles | 22 cycles | 22 cycles |
| allocator commit | 1 cycle | 1 cycle | 1 cycle |
| allocator loop slack | >= 1.25 ns, slow corner | +2.754 ns into the loop, +2.409 ns out of it | +1.788 ns (ECO A alone +1.842 ns), own check |
| cells | about 32,000 (bar 64,000) | 61,364 after synthesis, and 1,680 spares (63,085 with revision A's netlist) | ECO A adds 57 (budget 64), ECO B adds, moves and resizes none (budget 0) |
| cells moved by an ECO | <= 300 | | 1 (A), 0 (B) |
| outline | 2:1, long edge north, 46% start | 3,152.64 x 1,576.26 um core, 48.8% after routing | the same outline, pins and order |
| static IR drop | <= 2% per rail | 0.087% VDD, 0.067% VSS, fed at the plan's 168 TopMetal2 crossings a net | 0.087% VDD, 0.067% VSS |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no TopMetal2 or TopVia2 shape in the GDS | the same, and only Metal1 to Metal5 and Via1 to Via4 differ from revision A |
| DRC, LVS | clean, no waiver | 0 violations, LVS pass | 0 violations, LVS pass |
| gate-level simulation | every run, both netlists | pass | pass |
| scan | every chain shifts | 1,381/1,382 and 147 | 1,382/1,383 and 147 (own check) |
| equivalence of the ECO netlist | proved against the changed RTL | | equivalent (two proofs each, A and B, own check); sign-off `equiv` passed |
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
mutant score.

Open:

- the mutant score over all modules: 23 of 30 for the base and revision A
  in the release 2.0 run, and 24 of 30 for revision B, against 26. The survivors change no
  output by reasoning that the sign-off command's proofs do not settle within
  their fixed limit (see `signoff/pending` and the run records);
- survivor 8 changes slice 2's oscillator phase by one table step at a rare
  retune and nothing else that the probe saw; only the energy's rounding
  could show it, which the bench compares within 4%, since the specification
  gives no bit-exact datapath;
- the bench's runs take 56 s (base and revision A, under the load of three
  sign-off runs; 39.8 s in revision B's run of 6b3ae89) against the 40 s
  that the sign-off command suggests, because the long receive run carries a
  2,047-byte frame at 300 kb/s;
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
| `eco_*-equiv-cell-bad` | a register-by-register proof refutes a copy of the revision's netlist with one cell of the change complemented, at the register that it drives, and passes the netlist itself |
| `eco_*-frozen-list` | the revision's frozen exceptions against what its ECO changed |
| `eco_*-diff-bad` | the netlist difference's final comparison, on a change with one pin left on its old net |
| `check-mask-change` | the mask layers that revision B changes against revision A, none below Metal1 |
| `check-eco-spares-bad` | the count of free spares of each function within reach of each ECO room |
| `check-spares` | the census of every spare cell in each base stage and in both revisions, and the cells with the spares against the size bar |
| `eco_b-metal-bad` | the metal-only ECO stops at a spare out of reach and at a moved filler |
| `eco_b-metal-cases` | the metal-only ECO's antenna step and a repair round act on a case each, and the results stay metal-only |
| `check-release-digests` | the three final DEFs and GDS files (date records blanked) against release 2.0's record, `runs/release_2_0_digests.txt` |

The base carries spare cells (`BASE_SPARES=1`, the default), and ECO B is
made from spares alone, as wires and vias (`ECO_B_METAL`, which follows
`BASE_SPARES`). `make eco_a` and `make eco_b` build the two revisions on the
routed base (`eco_*-own-checks` and `eco_*-views` for their checks and
views). `make signoff` runs the sign-off command on the base and revision A
side by side and on revision B once the first of them has ended; the release
2.0 run set all three to start at once on five cores each, on the command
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
