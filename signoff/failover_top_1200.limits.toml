kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["lookup_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["event_*"]
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

[[timing.port]]
name = ["apb_p*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_lookups_per_cycle"
min = 7.0

[[goal]]
figure = "bench_cycles_per_beat"
max = 1.0

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 10

[[goal]]
figure = "bench_event_latency_cycles"
max = 5

[[goal]]
figure = "die_area_um2"
max = 117010
