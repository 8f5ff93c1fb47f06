# Sign-off configuration of wisun_bb, revision B: the base with ECO A and ECO B
include = ["signoff/wisun_bb.limits.toml", "signoff/wisun_bb.common.toml"]
design = "build/eco_b/design.json"

[files]
synth = "build/eco_b/synth.v"
def = "build/eco_b/final.def"
gds = "build/eco_b/final.gds"

# ECO B is made on the result of ECO A
[frozen]
start = "build/eco_a/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO B changes the CCA decision and one register bit on revision A, whose macros, pins, clock tree and placement stay"

# Budgets of the change: about 40 gates and the register bit, and at most 300 existing instances moved
[[goal]]
figure = "cells_moved"
max = 300

[[goal]]
figure = "cells_added"
max = 41
