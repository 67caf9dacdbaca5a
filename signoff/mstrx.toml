include = ["signoff/mstrx.limits.toml", "signoff/mstrx_common.toml"]
design = "design.json"

[vars]
build = "build/mstrx"

[files]
synth = "$build/synth/mstrx.v"
def = "$build/final/mstrx.def"
gds = "$build/final/mstrx.gds"

# DECKS
# The kit's extra rules run in a DRC run of their own (signoff/mstrx_drc.toml), because they take one core for long
[decks]
extra_rules = false
