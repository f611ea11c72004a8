kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram7_64x256 = 1.8
fakeram7_256x32 = 0.6

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# The slice outline at 54% utilization: cells, taps and macros of the routed
# slice (17,364 um2 in the first full pass) over 54%, plus the margin between
# die and core.
[[goal]]
figure = "die_area_um2"
max = 32600
