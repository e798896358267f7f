kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "mbist", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = ["fill_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["desc_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["res_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[power.macro_mw]
fakeram7_64x256 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "lane_cycles_per_head_tile"
value = "bench_head_tile_cycles * bench_lanes"
max = 17408

[[goal]]
figure = "bench_bist_cycles"
max = 40000
