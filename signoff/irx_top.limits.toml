# Inner receiver top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 6.4]

[[timing.port]]
name = "fe_*"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "sv_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "hsel"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "haddr*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "htrans*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "hwrite"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "hsize*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "hwdata*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "hready"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "hrdata*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "hreadyout"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "hresp"
modes = ["func"]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_symbol_cycles"
max = 983

[[goal]]
figure = "bench_latency_cycles"
max = 2400

# Outline at 52% utilization of the measured standard-cell and macro area
[[goal]]
figure = "die_area_um2"
max = 9760000
