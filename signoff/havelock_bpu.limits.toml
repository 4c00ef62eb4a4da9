kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0666
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.430]

[[timing.port]]
name = "redirect_*"
modes = ["func"]
input_ns = [0.0, 0.530]

[[timing.port]]
name = "update_ready"
modes = ["func"]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "update_*"
modes = ["func"]
input_ns = [0.0, 0.580]

[[timing.port]]
name = "pred_*"
modes = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_predictions_per_cycle"
min = 1.0

[[goal]]
figure = "bench_updates_per_cycle"
min = 0.5

[[goal]]
figure = "bench_min_updates_per_cycle"
min = 0.5

[[goal]]
figure = "die_area_um2"
max = 68970
