kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["req*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["res*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["epoch_*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "throughput_gresolutions_per_s"
value = "bench_resolutions_per_cycle / period_ns"
min = 4.24

[[goal]]
figure = "bench_resolve_latency_cycles"
max = 12

[[goal]]
figure = "bench_window_latency_cycles"
max = 4

[[goal]]
figure = "die_area_um2"
max = 123039
