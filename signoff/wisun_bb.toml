# Sign-off configuration of wisun_bb
include = ["signoff/wisun_bb.limits.toml", "signoff/wisun_bb.common.toml"]
design = "design.json"

[files]
synth = "build/wisun_bb/synth.v"
def = "build/wisun_bb/final.def"
gds = "build/wisun_bb/final.gds"

