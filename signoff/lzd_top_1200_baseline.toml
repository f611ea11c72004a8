# The baseline of the 1.2 GHz grade: the routed base top of the 1.0667 GHz design and its
# slice (make signoff's build) timed with the grade's constraints and limits.
include = ["signoff/lzd_top_1200.limits.toml", "signoff/lzd_top.bumps.toml", "signoff/lzd_top.setup.toml",
           "signoff/lzd_top_1200_baseline.build.toml"]
design = "build/eco/source/design.json"

[files]
synth = "build/lzd_top/synth/lzd_top.v"
def = "build/lzd_top/final/lzd_top.def"
gds = "build/lzd_top/final/lzd_top.gds"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.error_pending*"]
reason = "level: the error term of irq, registered on cfg_clk from the registered sticky bits and ERR_IRQ_EN"

# The frame of release 1.2's top, which release 1.5 keeps: its ports, pins, pin order,
# outline and the places of its slices and memories; the other cells and the clock tree
# are new. scripts/frame_def.py writes signoff/lzd_top_frame.def from release 1.2's routed
# top (see the file's header).
[frozen]
start = "signoff/lzd_top_frame.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the base top of the 1.0667 GHz design, laid out on release 1.2's frame"
