# Release 1.2: the error interrupt, edited into release 1.1's routed top (eco/eco.mk).
# Equivalence takes the patched copy's synthesis, and the bench the patched copy.
include = ["signoff/lzd_top.limits.toml", "signoff/lzd_top.bumps.toml", "signoff/lzd_top.setup.toml"]
design = "build/eco/source/design.json"

[files]
synth = "build/eco/lzd_top/synth/lzd_top.v"
def = "build/eco/lzd_top/final/lzd_top.def"
gds = "build/eco/lzd_top/final/lzd_top.gds"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_file.error_pending*"]
reason = "level: the error term of irq, registered on cfg_clk from the registered sticky bits and ERR_IRQ_EN"

# the start is release 1.1's routed top as make rebuilds it
[frozen]
start = "build/lzd_top/final/lzd_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_reg_file.error_irq_enable*", "u_reg_file.error_pending*", "u_sync_error_pending.stage1*", "u_sync_error_pending.stage2*"]
reason = "the ECO's own registers: ERR_IRQ_EN and error_pending on cfg_clk, and the two stages of their synchronizer on core_clk, which join the clock tree's leaf nets as new sinks"

# The bounds come from the netlist change, counted before the ECO ran (runs/011-error-irq-eco.rst):
# the change's own 14 cells and 14 nets, the 19 nets of the start that gain or lose a pin,
# a delay cell with its net on each of the 3 new scan hops where hold needs one, and one
# neighbouring net for each new cell that the router may rip up and route again.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 17

[[goal]]
figure = "nets_rerouted"
max = 50
