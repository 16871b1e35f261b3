kind = "block"
kit = "asap7"
cells = 90000

[limits]
ir_drop_pct = 2

[timing]
max_slew_ns = 0.1

# CLOCKS
# The 28.05 Gb/s lane rate over a 32-bit word, 876.5625 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.1408
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

# PORTS
[[timing.port]]
name = ["event_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["verdict_*"]
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# LAYERS
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# POWER
[power]
corner = "SS"
macro_mw.fakeram_256x128 = 1.2
macro_mw.fakeram7_256x256 = 2.0
macro_mw.fakeram7_2048x39 = 1.5

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_events_per_kcycle"
min = 500.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 12

# OUTLINE
# The outline of the 805.66 MHz grade, so that both grades fit the same place in the chip.
[[goal]]
figure = "die_area_um2"
max = 58600
