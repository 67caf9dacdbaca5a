include = ["signoff/mstrx.limits.toml", "signoff/mstrx_common.toml"]
design = "design.json"

[vars]
build = "build/mstrx"

[files]
synth = "$build/synth/mstrx.v"
def = "$build/final/mstrx.def"
gds = "$build/final/mstrx.gds"
