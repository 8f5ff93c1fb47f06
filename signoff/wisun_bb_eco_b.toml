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
# The carrier record and the carrier-sense bit join existing clock leaves, and the cells listed after them are the gates of the
# replaced cones that the change left without a load; flow/eco_change.tcl removes them and lists them in
# build/eco_b/eco_removed.txt. _091762_ was resized by the timing repair and moved 1.9 um to fit (eco_moved.txt).
except = [
  "_091762_",
  "u_cca_decision.heard",
  "u_config_registers.settings[40]",
  "_064626_",
  "_064627_",
  "_064628_",
  "_064629_",
  "_064630_",
  "_064634_",
  "_064635_",
  "_064636_",
  "_064637_",
  "_069381_",
  "_069511_",
  "_076661_",
  "_084664_",
  "_084665_",
  "_084668_",
  "_085828_",
  "_085829_",
  "_085830_",
  "_085831_",
  "_085832_",
  "_085833_",
  "rebuffer10394",
  "rebuffer11084",
]
reason = "ECO B changes the CCA decision and one register bit on revision A, whose macros, pins, clock tree and placement stay"

# Budgets of the change: about 40 gates and the register bit, and at most 300 existing instances moved
[[goal]]
figure = "cells_moved"
max = 300

[[goal]]
figure = "cells_added"
max = 41
