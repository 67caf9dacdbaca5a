include = ["signoff/mstrx.limits.toml", "signoff/mstrx_common.toml"]
design = "design.json"

[vars]
build = "build/mstrx"

[files]
synth = "$build/synth/mstrx.v"
def = "$build/final/mstrx.def"
gds = "$build/final/mstrx.gds"

# DECKS
# The whole deck with the kit's extra rules, as a top checks a block, run with --only drc
[decks]
extra_rules = true
