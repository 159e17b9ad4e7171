# Fluorite-MPE sign-off limits of the 1.2 GHz grade, fluorite_mpe_1g2, from the block
# implementation specification with the core clock of the grade
kind = "block"
kit = "asap7"

# about 45,000 placed cells at 12 lanes: 42,970 of release 1.4 with about 5% more for the
# grade's sizing and buffering; this ceiling is twice that
cells = 90000

# the block's share of the 2% static drop per rail; the four-instance tile above it keeps 0.6%,
# and their drops add
[limits]
ir_drop_pct = 1.4

# crossings and reset pins bounded by one core period
[timing]
max_delay_ns = 0.833

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# each SRAM is taken at 2 mW for static IR drop
[power]
macro_mw.fakeram_256x64 = 2.0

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

# ADC samples
[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.365]

# interferometer stream
[[timing.port]]
name = ["ifm_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# trace bus
[[timing.port]]
name = ["trace_in*"]
modes = ["func"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = ["trace_out*"]
modes = ["func"]
output_ns = [0.0, 0.410]

# packet ports on the fabric clock
[[timing.port]]
name = ["cmd_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# scan ports, 40% of the clock period in every mode
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# functional ports during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# fit latency at 12 lanes: (ceil(64/12) + 1) x 1,024 + 84 cycles
[[goal]]
figure = "bench_fit_cycles"
max = 7252

# accumulation sustains one sample per cycle
[[goal]]
figure = "bench_samples_per_kcycle"
min = 1000

# workload power at TT: 7.6% more energy per sample than release 1.0's 59.594 mW at 909 ps
[[goal]]
figure = "power_mw"
max = 70.0

# outline at the grade's RTL freeze: 222.48 x 111.24 um, 2:1, sized from the grade's synthesis
# at the 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 24749
