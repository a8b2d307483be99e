kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[power.macro_mw]
fakeram7_128x64 = 1.1
fakeram7_256x34 = 1.1
fakeregfile_64x64 = 0.8
fakeregfile_32x46 = 0.8

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.06666
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.032]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cr*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "ig*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "spill_*"
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_pct = [0, 40]

[[goal]]
figure = "bench_results_per_cycle"
min = 2.0

[[goal]]
figure = "bench_groups_per_cycle"
min = 2.0

[[goal]]
figure = "bench_result_to_issue_max"
max = 8

[[goal]]
figure = "die_area_um2"
max = 36070
