kind = "block"
kit = "sky130hd"
cells = 74000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 6.0

[[timing.clock]]
name = ["clk_core"]
modes = ["high"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["clk_core"]
modes = ["low"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["clk_pll"]
modes = ["high", "low", "shift"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["clk_ref"]
modes = ["high", "low", "shift"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["scan_clk"]
modes = ["high", "low", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = ["*"]
modes = ["high", "low", "shift"]
input_pct = [0, 45]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[power]
macro_mw = { sky130_sram_1kbyte_1rw1r_32x256_8 = 2.5 }

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[[goal]]
figure = "bench_events_per_cycle"
min = 8.0

[[goal]]
figure = "bench_latency_min_cycles"
min = 10

[[goal]]
figure = "bench_latency_max_cycles"
max = 10

[[goal]]
figure = "die_area_um2"
max = 2687373
