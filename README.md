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

Figures come from commit 2ff2d04 (first placement, `runs/first_placement.rst`)
unless the row names another run. The design is **not signed off**: no run of
the full sign-off has been made yet.

| target | specification | measured | run |
|---|---|---|---|
| clk_bb setup, slow corner, OCV | 8.333 ns, WNS >= 0 | +0.77 ns placed, ideal clocks | first placement |
| clk_bb hold, slow and fast | >= 0 | not run | |
| clk_ring | 50 ns | met (25 ns of slack, placed) | first placement |
| transmit request to synth_load | <= 26 cycles | 22 cycles | bench `+test=workload` |
| sweep of 512 neighbors | <= 511 cycles | 511 cycles | bench `+test=workload` |
| allocator commit | 1 cycle | 1 cycle | bench `+test=workload` |
| cells | about 32,000 (bar 64,000) | 61,224 | first placement |
| outline | 2:1, 46% start | 3,152.64 x 1,576.26 um core, 47.4% placed | first placement |
| static IR drop | <= 2% per rail | not run | |
| DRC, LVS | clean | not run | |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the
review table (`doc/design_review.rst`), reference models, the whole RTL with
unit testbenches, the top-level testbench, constraints for the `func` and
`shift` modes, and the flow from synthesis through detailed placement with
scan insertion, checks of the placed design and equivalence of the placed
netlist with the RTL.

Open: clock tree, routing, GDS, the full sign-off run, coverage, and the RTL
freeze. The cell count is twice the plan's estimate (see `doc/plan.rst`,
Size).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference models' self-tests, checks the generated files against
their generators, runs the unit testbenches, runs the sign-off command on the
sources (`lock`, `design`, `bench`), takes the design through synthesis,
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
