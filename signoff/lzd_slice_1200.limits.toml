# The 1.2 GHz grade: core_clk at one eighth of 9,600 MT/s, the memories'
# power at 1.125 times their access rate, and the slice's share of the 3%
# static IR drop lowered to 0.5%, so that the top may take 2.5%.
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 2.25
fakeram7_64x256 = 2.03
fakeram7_256x32 = 0.68

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

# The slice outline of the 1.0667 GHz design, at 54% utilization.
[[goal]]
figure = "die_area_um2"
max = 32600
