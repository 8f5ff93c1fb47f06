# wisun_bb

`wisun_bb` is the receive and transmit baseband of a multi-channel Wi-SUN FSK
router for sub-GHz bands, in IHP SG13G2 at 120 MHz. Four demodulator slices
listen on four channels of a 30 MS/s wideband converter stream at once, a hop
engine resolves a neighbor's unicast or broadcast channel with the FAN direct
hash channel function, a slot timer and slice allocator run the node's own
schedules, and a GFSK modulator drives the transmit stream. Frames move over
32-bit AXI4-Stream ports, and configuration arrives over a register ring on its
own clock. The block is flat, with twelve SRAM macros.

![placed layout](runs/wisun_bb_placed.png)

## Targets and results

The design is **not signed off**. The one full sign-off run (`runs/first_route.rst`)
ended SIGNOFF FAIL on a layout built from the RTL of commit 05808f5 and the
placement of commit 2ff2d04. The layout of commit 0ea7b4d was then timed again
with the sign-off command's slack, electrical and clocks checks, which pass.
The bench figures come from the sign-off bench check in a clean clone at
commit 5429313.

| target | specification | measured | run |
|---|---|---|---|
| clk_bb setup, slow corner, 5% OCV | >= 0 at 8.333 ns | +0.876 ns (+0.849 ns in the full run) | sign-off slack at 0ea7b4d |
| hold, slow and fast corners | >= 0 | +0.038 ns worst, fast corner (+0.040 ns in the full run) | sign-off slack at 0ea7b4d |
| shift mode (25 MHz) | >= 0 | +16.87 ns setup, +0.040 ns hold | full sign-off |
| clk_ring | 50 ns | met in func and shift | full sign-off |
| transmit request to synth_load | <= 26 cycles | 22 cycles | sign-off bench |
| sweep of 512 neighbors | <= 511 cycles | 511 cycles | sign-off bench |
| allocator commit | 1 cycle | 1 cycle | sign-off bench |
| cells | about 32,000 (bar 64,000) | 61,212 after synthesis | full sign-off |
| outline | 2:1, long edge north, 46% start | 3,152.64 x 1,576.26 um core, 48.3% after routing | full sign-off |
| static IR drop | <= 2% per rail | 0.06%, fed over every TopMetal1 strap (not the chip's real feed points) | full sign-off |
| routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | no TopMetal1 or TopMetal2 signal wire | full sign-off |
| DRC, LVS | clean, no waiver | 0 violations, LVS pass | full sign-off |
| slew, capacitance, fanout | Liberty's and the SDC's limits | pass (the full run had 42 tie-net pins over 1 ns and 28 unbuffered ports, since fixed in the clock-tree stage) | sign-off slack, electrical and clocks at 0ea7b4d |
| mutants | 26 of 30, 14 of 20 | 21 of 30, 14 of 20 (replay of the first draw) | bench replay |
| coverage | 90% of lines and branches | 97.4% lines, 96.4% branches | sign-off coverage at 087bd0d |

Every open item stands in `signoff/pending` with its figure.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the
review table (`doc/design_review.rst`), reference models, the whole RTL with
unit testbenches, the top-level testbench, constraints for the `func` and
`shift` modes, and the flow from synthesis to GDS: scan insertion, checks
of the placed design, equivalence of the placed netlist with the RTL, clock
tree, routing with no overflow and no violation, fill and the GDS merge
(`make gds`, then `make signoff` for the full sign-off run).

Open: a full sign-off run on the current layout (the only one used a netlist
from before the ring node's reset change), gate-level simulation of the long
receive run within the tool's time limit, the mutant score, the chip's IR feed
points, a full recorded run in `runs/signoff.csv` (it holds the timing figures of
one partial run), the project's own sign-off
scripts (scan shift simulation, four-state reset simulation, port skew, clock
slew, TopMetal2 rule), the RTL freeze and both ECOs. The cell count is twice the
plan's estimate (see `doc/plan.rst`, Size).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference models' self-tests, checks the generated files against
their generators, runs the unit testbenches and the top-level bench in the
simulator, runs the sign-off command on the sources (`lock`, `design`,
`bench`, `mutants`), takes the design through synthesis,
floorplan, power grid, scan insertion and global placement, checks the
placed design in both modes and against the floorplan targets (and sees both
checks fail on a bad input), proves the placed netlist equal to the RTL, and
runs the sign-off command's early checks on the placed design.

`make place` runs the flow through detailed placement, `make picture` draws it.
Results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, whose verdict is the project's sign-off;
- the team's synthesis, place-and-route, simulation and equivalence tools,
  whose versions and use are in `tools/README.rst`;
- OpenROAD (layout pictures), Verilator (the sign-off bench runs), KLayout,
  and Python 3 with NumPy.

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
