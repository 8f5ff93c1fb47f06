# Sign-off configuration of wisun_bb, revision A: the base with its spare cells and ECO A
include = ["signoff/wisun_bb.limits.toml", "signoff/wisun_bb.common.toml"]
design = "build/eco_a/design.json"

[files]
synth = "build/eco_a/synth.v"
def = "build/eco_a/final.def"
gds = "build/eco_a/final.gds"

# ECO A is made on the routed base, whose spare cells it leaves as they are
[frozen]
start = "build/wisun_bb/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# Written by scripts/eco_except.py from the ECO's lists: its new flops, the cells its repair moved, and the
# gates of the replaced cones that the change left without a load
except = [
  "u_slice_allocator.held[0]",  # new flop on a clock leaf
  "u_slice_allocator.held[1]",  # new flop on a clock leaf
  "u_slice_allocator.held[2]",  # new flop on a clock leaf
  "u_slice_allocator.held[3]",  # new flop on a clock leaf
  "_086180_",  # moved by the repair
  "_086664_",
  "_086665_",
  "_086666_",
  "_093058_",
  "_097980_",
  "_097981_",
  "rebuffer10988",
]
reason = "ECO A changes the allocator's logic on the routed base, whose macros, pins, clock tree and placement stay"

# Budgets of the change: about 60 gates and a hold flag per slice, and at most 300 existing instances moved
[[goal]]
figure = "cells_moved"
max = 300

[[goal]]
figure = "cells_added"
max = 64
