include = ["signoff/mstrx.limits.toml", "signoff/mstrx_common.toml", "signoff/mstrx_updated_kit.toml"]
design = "design.json"

[vars]
build = "build/mstrx"
kit = "build/kit"

[files]
synth = "$build/synth/mstrx.v"
def = "$build/eco/mstrx.def"
gds = "$build/eco/mstrx.gds"

# DECKS
# The whole deck with the kit's extra rules, as a top checks a block, run with --only drc
[decks]
extra_rules = true
