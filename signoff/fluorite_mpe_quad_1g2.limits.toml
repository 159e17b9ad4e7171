# Fluorite-MPE four-instance tile sign-off limits of the 1.2 GHz grade, fluorite_mpe_quad_1g2: the
# row of four fluorite_mpe macros of that grade, one per alignment wavelength, chained by the
# trace bus.
#
# The tile's port budgets are the block's, counted from the mean clock arrival at the registers,
# and every register of the tile is inside a copy. Sign-off counts budgets from a level's own
# registers only and leaves hard blocks out, so no port budget stands here: the tile's flat
# timing run holds each port to its budget.
kind = "block"
kit = "asap7"

# the tile's own cells: about 1,410 port buffers and, at 833 ps, about 1,400 clock, reset and
# hold cells, about 2,900 from the grade's first full pass; this ceiling is twice that
cells = 5800

# the tile's share of the 2% static drop per rail; the block keeps 1.4%, and their drops add
[limits]
ir_drop_pct = 0.6

# signals on M1 to M7 in the channels and margins; the tile draws the chip grid's M8 straps
# over the four copies and leaves M9 to the chip
# crossings and reset pins bounded by one core period
[timing]
max_delay_ns = 0.833

[routing]
top_layer = "M7"
top_supply_layer = "M8"

# core clock, 1.2 GHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

# fabric clock, 400 MHz, asynchronous to the core
[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift at 100 MHz on both clock pins
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# fit latency of each copy at 12 lanes: (ceil(64/12) + 1) x 1,024 + 84 cycles
[[goal]]
figure = "bench_fit_cycles"
max = 7252

# accumulation sustains one sample per cycle in each copy
[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

# the trace bus crosses the four copies in exactly eight core cycles, two in each
[[goal]]
figure = "bench_trace_latency_cycles"
min = 8
max = 8

# outline at the grade's RTL freeze: 936.258 x 120.024 um, four copies of the grade's block with
# channels and margins derived from their tracks
[[goal]]
figure = "die_area_um2"
max = 112374
