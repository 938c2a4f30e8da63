kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["in_valid", "in_tag*", "in_data*"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["out_ready"]
modes = ["func"]
input_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["out_valid", "out_keep*", "out_last*", "out_data*"]
modes = ["func"]
output_ns = [0.0, 0.65]
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_subcarrier_cycles"
max = 8.0

[[goal]]
figure = "bench_alloc_cycles"
max = 1046

[[goal]]
figure = "bench_lost_groups"
max = 0

[[goal]]
figure = "die_area_um2"
max = 245000
