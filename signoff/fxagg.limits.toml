kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "bist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["lad_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["fil_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name = ["bk0_*", "bk1_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.335]
output_ns = [0.0, 0.335]

[[timing.port]]
name = ["h*"]
modes = ["func", "bist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_update_interval"
max = 136

[[goal]]
figure = "bench_first_book_latency"
max = 32

[[goal]]
figure = "bench_fill_visible_latency"
max = 6

[[goal]]
figure = "die_area_um2"
max = 428482
