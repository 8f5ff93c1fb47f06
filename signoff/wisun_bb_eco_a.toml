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
# Written by scripts/eco_except.py from the ECO's lists: its new flops, the cells its repair moved, and the
# gates of the replaced cones that the change left without a load
except = [
  "u_slice_allocator.held[0]",  # new flop on a clock leaf
  "u_slice_allocator.held[1]",  # new flop on a clock leaf
  "u_slice_allocator.held[2]",  # new flop on a clock leaf
  "u_slice_allocator.held[3]",  # new flop on a clock leaf
  "rebuffer8042",  # moved by the repair
  "hold27554",  # moved by the repair
  "_053958_",
  "_054142_",
  "_064598_",
  "_064599_",
  "_064600_",
  "_064601_",
  "_064602_",
  "_064603_",
  "_064604_",
  "_085795_",
  "_085796_",
  "_085797_",
  "_085798_",
  "_085799_",
  "_085801_",
  "_085802_",
  "_091773_",
  "_091821_",
  "_091822_",
  "_091823_",
  "_091824_",
  "_091825_",
  "_091826_",
  "_091827_",
  "_091828_",
  "_091829_",
  "_091830_",
  "_091831_",
  "_091832_",
  "_091833_",
  "_091834_",
  "_091835_",
  "_091836_",
  "_091838_",
  "_091839_",
  "_091840_",
  "_091841_",
  "_091842_",
  "_091845_",
  "_091854_",
  "_091856_",
  "_091857_",
  "_091859_",
  "_091862_",
  "_091870_",
  "_091873_",
  "_091876_",
  "_091879_",
  "_091880_",
  "_091881_",
  "_091882_",
  "_091883_",
  "_091884_",
  "_091885_",
  "_091886_",
  "_091887_",
  "_091888_",
  "_091889_",
  "_091890_",
  "_091891_",
  "_091892_",
  "_091893_",
  "_091894_",
  "_091895_",
  "_091896_",
  "_091897_",
  "_091898_",
  "_091899_",
  "_091900_",
  "_091901_",
  "_091902_",
  "_091903_",
  "_091904_",
  "_091905_",
  "_091906_",
  "_091907_",
  "_091908_",
  "_091911_",
  "_091912_",
  "_091913_",
  "_091914_",
  "_091915_",
  "_091916_",
  "_091917_",
  "_091918_",
  "_091919_",
  "_091920_",
  "_091921_",
  "_091922_",
  "_091923_",
  "_091924_",
  "_091925_",
  "_091926_",
  "_091927_",
  "_091928_",
  "_091929_",
  "_091930_",
  "_091931_",
  "_095326_",
  "_095327_",
  "_095513_",
  "_095619_",
  "_095621_",
  "_096969_",
  "_097570_",
  "_097571_",
  "_097572_",
  "_097573_",
  "_098727_",
  "_099806_",
  "fanout25697",
  "fanout28910",
  "fanout28976",
  "fanout29120",
  "fanout29129",
  "rebuffer10674",
  "rebuffer11082",
  "rebuffer11469",
  "rebuffer11470",
  "rebuffer11472",
  "rebuffer11473",
  "rebuffer11475",
  "rebuffer11476",
  "rebuffer11477",
  "rebuffer14632",
  "rebuffer8868",
  "rebuffer9759",
  "remap19460",
  "remap19461",
  "remap19462",
]
reason = "ECO A changes the allocator's logic on the routed base, whose macros, pins, clock tree and placement stay"

# Budgets of the change: about 60 gates and a hold flag per slice, and at most 300 existing instances moved
[[goal]]
figure = "cells_moved"
max = 300

[[goal]]
figure = "cells_added"
max = 64
