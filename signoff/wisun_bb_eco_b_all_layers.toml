# Sign-off configuration of wisun_bb, revision B made by the all-layer ECO B on a base without spares
name = "wisun_bb_eco_b"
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
# Written by scripts/eco_except.py from the ECO's lists: its new flops, the cells its repair moved, and the
# gates of the replaced cones that the change left without a load
except = [
  "u_cca_decision.heard",  # new flop on a clock leaf
  "u_config_registers.settings[40]",  # new flop on a clock leaf
  "_069511_",
  "_084664_",
  "_084665_",
  "_084668_",
]
reason = "ECO B changes the CCA decision and one register bit on revision A, whose macros, pins, clock tree and placement stay"

# Budgets of the change: about 40 gates and the register bit, and at most 300 existing instances moved
[[goal]]
figure = "cells_moved"
max = 300

[[goal]]
figure = "cells_added"
max = 41
