# Sign-off configuration of wisun_bb, revision B as a metal-only change on the spared revision A
include = ["signoff/wisun_bb.limits.toml", "signoff/wisun_bb.common.toml"]
design = "build/eco_b/design.json"

[files]
synth = "build/eco_b/signoff_synth/synth.v"
def = "build/eco_b/final.def"
gds = "build/eco_b/final.gds"

# ECO B takes spare cells of revision A and changes only its wires and vias
[frozen]
start = "build/eco_a/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
# Written by scripts/eco_except.py from the ECO's lists: its new flops, the cells its repair moved, and the
# gates of the replaced cones that the change left without a load
except = [
]
reason = "ECO B is made in the second stepping on the base layers of the first, which holds revision A and its spare cells"

# No cell may be added, moved or resized on base layers that are already made
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
