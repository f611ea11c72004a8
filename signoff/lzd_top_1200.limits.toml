# The 1.2 GHz grade: core_clk at one eighth of 9,600 MT/s, the AXI4 ports'
# budgets at 65% of that period, the memories' power at 1.125 times their
# access rate, and the top's share of the 3% static IR drop raised to 2.5%,
# with the slice's lowered to 0.5%.
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 3.94

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.port]]
name = ["m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.5417]
output_ns = [0.0, 0.5417]

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_output_bytes_per_cycle"
min = 12.0

# The top outline of the 1.0667 GHz design.
[[goal]]
figure = "die_area_um2"
max = 196000
