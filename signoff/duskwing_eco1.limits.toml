# Duskwing top level after ECO 1: the same limits as the top

kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.90422
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_axi"]
modes = ["func"]
period_ns = 1.80844
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["rx*"]
modes = ["func"]
input_ns = [0.0, 0.405]

[[timing.port]]
name = ["cancel*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.81]
output_ns = [0.0, 0.81]

[[goal]]
figure = "bench_cycles_per_sample"
max = 36

# Outline fixed at RTL freeze, 472.608 x 160.920 um, from a partition utilization of 53%
[[goal]]
figure = "die_area_um2"
min = 76051.9
max = 76052.3
