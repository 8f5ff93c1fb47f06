# Sign-off configuration of wisun_bb, revision A: the base with ECO A
include = ["signoff/wisun_bb.limits.toml", "signoff/wisun_bb.common.toml"]
design = "build/eco_a/design.json"

[files]
synth = "build/eco_a/synth.v"
def = "build/eco_a/final.def"
gds = "build/eco_a/final.gds"

# ECO A is made on the signed-off base
[frozen]
start = "build/wisun_bb/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO A changes the allocator's logic on the routed base, whose macros, pins, clock tree and placement stay"

# Budgets of the change: about 60 gates and a hold flag per slice, and at most 300 existing instances moved
[[goal]]
figure = "cells_moved"
max = 300

[[goal]]
figure = "cells_added"
max = 64
