# the bumps' feed points come from the power grid stage (flow/pdn.tcl), and the
# committed copy is checked against the one just built
include = ["signoff/lzd_top.limits.toml", "signoff/lzd_top.bumps.toml", "signoff/lzd_top.setup.toml"]
design = "design.json"

[files]
synth = "build/lzd_top/synth/lzd_top.v"
def = "build/lzd_top/final/lzd_top.def"
gds = "build/lzd_top/final/lzd_top.gds"

