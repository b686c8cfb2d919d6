# Baotou-ISP sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# planned size: about 72,000 cells at two angle lanes, from the first
# synthesis (72,529); the size check allows 1.5 times this
cells = 72000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# core and output clocks
[[timing.clock]]
name = "CLK"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "CLK40"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "OCLK"
modes = ["func"]
period_ns = 25.0

# interface clocks
[[timing.clock]]
name = "PCLK"
modes = ["func"]
period_ns = 55.556

[[timing.clock]]
name = "SCLK"
modes = ["func"]
period_ns = 100.0

[[timing.clock]]
name = "REFCLK"
modes = ["func", "shift"]
period_ns = 50.0

# sensor port
[[timing.port]]
name = ["LV", "FV", "D*"]
modes = ["func"]
input_ns = [2.0, 25.0]
against = "pin"

# output port
[[timing.port]]
name = ["OQ*", "OVALID", "OSYNC"]
modes = ["func"]
output_ns = [-1.5, 5.5]
against = "pin"
both_edges = true
load_ff = 8000

[[timing.port]]
name = "OCLK"
modes = ["func"]
load_ff = 8000

# SPI port
[[timing.port]]
name = ["CS_N", "MOSI"]
modes = ["func"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "MISO"
modes = ["func"]
output_ns = [0.0, 20.0]
against = "pin"

# throughput: CLK cycles per output pixel in the flush rows
[[goal]]
figure = "bench_pixel_cycles"
max = 6.0

# latency: seven line times plus 150 cycles
[[goal]]
figure = "latency_margin_cycles"
value = "7 * bench_line_cycles + 150 - bench_latency_cycles"
min = 0

# outline at RTL freeze: cells and macros fill 53% of the core in the final
# layout, die 2,537.28 x 3,613.68 um
[[goal]]
figure = "die_area_um2"
max = 9169000
