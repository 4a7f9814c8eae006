kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_fec"
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0

[[timing.port]]
name = "adc*"
modes = ["func"]
input_ns = [3.75, 3.75]

[[timing.port]]
name = "fec*"
modes = ["func"]
input_ns = [4.5, 4.5]
output_ns = [5.0, 5.0]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [9.0, 9.0]
output_ns = [9.0, 9.0]

[[goal]]
figure = "bench_carrier_mbaud"
min = 45.0

[[goal]]
figure = "die_area_um2"
max = 5393932
