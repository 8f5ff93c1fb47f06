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

The design is **not signed off**. The last full run of `make signoff`, in a
clean clone of commit 409b577 (`runs/full_signoff.rst`), ended SIGNOFF OPEN
with 28 checks passed and one open item, the mutant score, which stands in
`signoff/pending`. The figures below come from that run, whose layout and
figures equal those of the run of commit 07f684c, unless the row names another
run.

### RTL freeze

The RTL is frozen as of commit 11e8aa7, the last change to `rtl/`. The pin
order in `flow/pin_order.tcl` (last changed in commit 913be46) is frozen with
it. The 46% starting utilization gave a core of 3,152.64 x 1,576.26 um and a
die of 3,172.80 x 1,598.94 um, which the sign-off configuration now holds as
goals. From here on an RTL change needs a reason from a report, a review or a
failing test, stated in its commit.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_bb setup, slow corner, 5% OCV | >= 0 at 8.333 ns | +0.876 ns | full sign-off, 409b577 |
| hold, slow and fast corners | >= 0 | +0.038 ns fast, +0.218 ns slow | full sign-off, 409b577 |
| shift mode (25 MHz) | >= 0 | +16.296 ns setup, +0.038 ns hold | full sign-off, 409b577 |
| clk_ring | 50 ns | met in func and shift | full sign-off, 409b577 |
| port skew, clock slew | sign-off limits | 0.075 ns (at most 0.5), 56 ps (at most 150) | full sign-off, 409b577 |
| transmit request to synth_load | <= 26 cycles | 22 cycles | full sign-off, 409b577 |
| sweep of 512 neighbors | <= 511 cycles | 511 cycles | full sign-off, 409b577 |
| allocator commit | 1 cycle | 1 cycle | full sign-off, 409b577 |
| allocator loop slack for ECO A | >= 1.25 ns, slow corner | +2.734 ns | own check, full sign-off run |
| cells | about 32,000 (bar 64,000) | 61,364 after synthesis | full sign-off, 409b577 |
| outline | 2:1, long edge north, 46% start | 3,152.64 x 1,576.26 um core, 48.3% after routing | full sign-off, 409b577 |
| static IR drop | <= 2% per rail | 0.083% VDD, 0.07% VSS, fed at the plan's 168 TopMetal2 crossings a net | full sign-off, 409b577 |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no TopMetal1 or TopMetal2 signal wire, no TopMetal2 or TopVia2 shape in the GDS | full sign-off and own check |
| DRC, LVS | clean, no waiver | 0 violations, LVS pass | full sign-off, 409b577 |
| slew, capacitance, fanout | Liberty's and the SDC's limits | pass | full sign-off, 409b577 |
| gate-level simulation | every run, both netlists | pass, 4 starts each | full sign-off, 409b577 |
| scan | every chain shifts | 8 chains (1,370 or 1,371 on clk_bb, 147 on clk_ring) shift in simulation | own check, full sign-off run |
| mutants | 26 of 30, 14 of 20 | 22 of 30 (**open**), 15 of 20 | full sign-off, 409b577; 22 of 30 and 14 of 20 in CI on the bench of 5ef5618 |
| coverage | 90% of lines and branches | 98.3% lines, 97.7% branches | full sign-off, 409b577 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the
review table (`doc/design_review.rst`), reference models, the RTL with unit
testbenches, the top-level testbench, constraints for the `func` and `shift`
modes, and the flow from synthesis to GDS with scan, clock tree, routing, a
timing repair stage on the routed database, fill, the GDS merge and the
hand-off views. The full sign-off run passes every check but the mutant score.
The bench change of commit 5ef5618 (a 300 ppm rate offset) ran in RTL
simulation but not yet at gate level.

Open: the mutant score (22 of 30 over all modules against 26; the survivors and
their reasons are in `signoff/pending`), and both ECOs. Clock-path slew has no
own check, since the constraints set no clock-path limit apart from the 1 ns
limit on every pin, which the sign-off command judges. The cell count is twice
the plan's estimate (see `doc/plan.rst`, Size).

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

`make views` writes the GDS, netlist, LEF, SPEF, constraints and a timing
model for each corner to `build/wisun_bb/views`. `make place`, `make route`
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
| `tests/` | unit testbenches, own test inputs (`cases/`), cell models for simulation |
| `model/` | reference models and generators |
| `constraints/` | SDC by mode |
| `flow/` | stage scripts and settings |
| `tools/` | the tool layer |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, plan, review |
| `runs/` | run table, run records, pictures and report excerpts |
