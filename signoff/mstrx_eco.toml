include = ["signoff/mstrx.limits.toml", "signoff/mstrx_common.toml"]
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

# UPDATED KIT
[platform]
lef = ["$kit/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
lib = ["$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
rcx = "$kit/rcx/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = ["$kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
rcx = "$kit/rcx/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
rcx = "$kit/rcx/IHP_rcx_patterns.rules"
