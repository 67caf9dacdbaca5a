include = ["signoff/mstrx.limits.toml", "signoff/mstrx_common.toml", "signoff/mstrx_updated_kit.toml"]
design = "design.json"

[vars]
build = "build/mstrx"
kit = "build/kit"

[files]
synth = "$build/synth/mstrx.v"
def = "$build/eco/mstrx.def"
gds = "$build/eco/mstrx.gds"

[frozen]
start = "$build/final/mstrx.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the kit update is closed by sizing and buffering on the routed database, so only new and resized cells move"

# DECKS
# The kit's extra rules run in a DRC run of their own (signoff/mstrx_eco_drc.toml), because they take one core for long
[decks]
extra_rules = false
