include = "signoff/fluorite_mpe_quad_1g2.limits.toml"
design = "designs/fluorite_mpe_quad.json"

# the block's views; CI points them at views of the placed block for the early run
[vars]
views = "build/views/fluorite_mpe_1g2"
quad = "build/quad"

[files]
synth = "$quad/synth.v"
def = "$quad/final.def"
gds = "$quad/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/quad/fluorite_mpe_quad_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quad/fluorite_mpe_quad_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/quad_models/fakeram_256x64.v"]

# The shift models carry every arc of the func models (the views check holds them within
# 0.43 ps) and the setup and hold arcs of scan_en besides, so both modes are timed with them
# and scan_en is timed at the tile's port in the shift mode.
[[macro]]
name = "fluorite_mpe"
lef = "$views/fluorite_mpe.lef"
gds = "build/flow/final.gds"
lib = { slow = "$views/fluorite_mpe_shift_ss.lib", typical = "$views/fluorite_mpe_shift_tt.lib", fast = "$views/fluorite_mpe_shift_ff.lib" }
report = "build/signoff/full/report.json"

# reset pins
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_mpe*.core_rst_n"]
reason = "every copy takes the core reset pin into a two-flop reset synchronizer in each domain, whose structure the block's own sign-off holds"

[[crossing]]
scheme = "other"
from = ["fab_rst_n"]
to = ["u_mpe*.fab_rst_n"]
reason = "every copy takes the fabric reset pin into a two-flop reset synchronizer in each domain, whose structure the block's own sign-off holds"

# Port budgets. Every register of the tile is inside a copy, which sign-off leaves out of the
# mean clock arrival, so it takes each delay as written against its reference pin. The
# constraints move each of the specification's budgets by the copies' mean register arrival
# behind their clock pins at the corner, which make quad-arrival measures on the block's final
# layout: 224.1, 168.3 and 136.5 ps on core_clk and 85.0, 64.0 and 51.7 ps on fab_clk at SS, TT
# and FF (run R31's block; "Fluorite-MPE plan", section Four-instance tile). These entries hold
# at every corner, so each bound takes the corner that leaves it loosest, and figures are
# rounded inwards by under a picosecond. They must follow the offsets whenever make
# quad-arrival writes them again.
# The flat timing run holds every port to the specification's budget itself.
[[timing.port]]
name = ["scan_in[15]", "scan_in[31]", "scan_in[47]", "scan_in[63]"]
modes = ["func"]
input_ns = [0.086, 1.052]

[[timing.port]]
name = ["scan_out[15]", "scan_out[31]", "scan_out[47]", "scan_out[63]"]
modes = ["func"]
output_ns = [-0.052, 0.914]

[[timing.port]]
name = ["adc*"]
modes = ["func"]
input_ns = [0.220, 0.501]

[[timing.port]]
name = ["ifm*_valid", "ifm*_position*", "ifm*_increment*"]
modes = ["func"]
input_ns = [0.220, 0.591]

[[timing.port]]
name = ["ifm*_ready"]
modes = ["func"]
output_ns = [-0.136, 0.235]

[[timing.port]]
name = ["trace_in*"]
modes = ["func"]
input_ns = [0.220, 0.546]

[[timing.port]]
name = ["trace_out*"]
modes = ["func"]
output_ns = [-0.136, 0.190]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.220, 0.469]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.136, 0.113]

[[timing.port]]
name = ["cmd*_valid", "cmd*_data*", "res*_ready"]
modes = ["func"]
input_ns = [0.086, 1.052]

[[timing.port]]
name = ["cmd*_ready", "res*_valid", "res*_data*"]
modes = ["func"]
output_ns = [-0.052, 0.914]

# shift mode: 40% of the 10 ns period at every port
[[timing.port]]
name = ["cmd*_valid", "cmd*_data*", "res*_ready", "scan_in[15]", "scan_in[31]", "scan_in[47]", "scan_in[63]"]
modes = ["shift"]
input_ns = [0.086, 4.052]

[[timing.port]]
name = ["cmd*_ready", "res*_valid", "res*_data*", "scan_out[15]", "scan_out[31]", "scan_out[47]", "scan_out[63]"]
modes = ["shift"]
output_ns = [-0.052, 3.914]

[[timing.port]]
name = ["adc*", "ifm*_valid", "ifm*_position*", "ifm*_increment*", "trace_in*", "scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.220, 4.136]

[[timing.port]]
name = ["ifm*_ready", "trace_out*", "scan_out*"]
modes = ["shift"]
output_ns = [-0.136, 3.780]

# The drop is fed where the chip's M9 straps cross the tile's M8 straps, every 15 um for each
# rail with VDD and VSS 7.5 um apart. signoff/quad_power_sources.py writes the lists from the
# final DEF, and must run again whenever the grid or the die moves.
[power]
mode = "func"
corner = "TT"
sources.VDD = [
    ["M8", 3.750, 7.924],
    ["M8", 18.750, 7.924],
    ["M8", 33.750, 7.924],
    ["M8", 48.750, 7.924],
    ["M8", 63.750, 7.924],
    ["M8", 78.750, 7.924],
    ["M8", 93.750, 7.924],
    ["M8", 108.750, 7.924],
    ["M8", 123.750, 7.924],
    ["M8", 138.750, 7.924],
    ["M8", 153.750, 7.924],
    ["M8", 168.750, 7.924],
    ["M8", 183.750, 7.924],
    ["M8", 198.750, 7.924],
    ["M8", 213.750, 7.924],
    ["M8", 228.750, 7.924],
    ["M8", 243.750, 7.924],
    ["M8", 258.750, 7.924],
    ["M8", 273.750, 7.924],
    ["M8", 288.750, 7.924],
    ["M8", 303.750, 7.924],
    ["M8", 318.750, 7.924],
    ["M8", 333.750, 7.924],
    ["M8", 348.750, 7.924],
    ["M8", 363.750, 7.924],
    ["M8", 378.750, 7.924],
    ["M8", 393.750, 7.924],
    ["M8", 408.750, 7.924],
    ["M8", 423.750, 7.924],
    ["M8", 438.750, 7.924],
    ["M8", 453.750, 7.924],
    ["M8", 468.750, 7.924],
    ["M8", 483.750, 7.924],
    ["M8", 498.750, 7.924],
    ["M8", 513.750, 7.924],
    ["M8", 528.750, 7.924],
    ["M8", 543.750, 7.924],
    ["M8", 558.750, 7.924],
    ["M8", 573.750, 7.924],
    ["M8", 588.750, 7.924],
    ["M8", 603.750, 7.924],
    ["M8", 618.750, 7.924],
    ["M8", 633.750, 7.924],
    ["M8", 648.750, 7.924],
    ["M8", 663.750, 7.924],
    ["M8", 678.750, 7.924],
    ["M8", 693.750, 7.924],
    ["M8", 708.750, 7.924],
    ["M8", 723.750, 7.924],
    ["M8", 738.750, 7.924],
    ["M8", 753.750, 7.924],
    ["M8", 768.750, 7.924],
    ["M8", 783.750, 7.924],
    ["M8", 798.750, 7.924],
    ["M8", 813.750, 7.924],
    ["M8", 828.750, 7.924],
    ["M8", 843.750, 7.924],
    ["M8", 858.750, 7.924],
    ["M8", 873.750, 7.924],
    ["M8", 888.750, 7.924],
    ["M8", 903.750, 7.924],
    ["M8", 918.750, 7.924],
    ["M8", 933.750, 7.924],
    ["M8", 3.750, 27.924],
    ["M8", 18.750, 27.924],
    ["M8", 33.750, 27.924],
    ["M8", 48.750, 27.924],
    ["M8", 63.750, 27.924],
    ["M8", 78.750, 27.924],
    ["M8", 93.750, 27.924],
    ["M8", 108.750, 27.924],
    ["M8", 123.750, 27.924],
    ["M8", 138.750, 27.924],
    ["M8", 153.750, 27.924],
    ["M8", 168.750, 27.924],
    ["M8", 183.750, 27.924],
    ["M8", 198.750, 27.924],
    ["M8", 213.750, 27.924],
    ["M8", 228.750, 27.924],
    ["M8", 243.750, 27.924],
    ["M8", 258.750, 27.924],
    ["M8", 273.750, 27.924],
    ["M8", 288.750, 27.924],
    ["M8", 303.750, 27.924],
    ["M8", 318.750, 27.924],
    ["M8", 333.750, 27.924],
    ["M8", 348.750, 27.924],
    ["M8", 363.750, 27.924],
    ["M8", 378.750, 27.924],
    ["M8", 393.750, 27.924],
    ["M8", 408.750, 27.924],
    ["M8", 423.750, 27.924],
    ["M8", 438.750, 27.924],
    ["M8", 453.750, 27.924],
    ["M8", 468.750, 27.924],
    ["M8", 483.750, 27.924],
    ["M8", 498.750, 27.924],
    ["M8", 513.750, 27.924],
    ["M8", 528.750, 27.924],
    ["M8", 543.750, 27.924],
    ["M8", 558.750, 27.924],
    ["M8", 573.750, 27.924],
    ["M8", 588.750, 27.924],
    ["M8", 603.750, 27.924],
    ["M8", 618.750, 27.924],
    ["M8", 633.750, 27.924],
    ["M8", 648.750, 27.924],
    ["M8", 663.750, 27.924],
    ["M8", 678.750, 27.924],
    ["M8", 693.750, 27.924],
    ["M8", 708.750, 27.924],
    ["M8", 723.750, 27.924],
    ["M8", 738.750, 27.924],
    ["M8", 753.750, 27.924],
    ["M8", 768.750, 27.924],
    ["M8", 783.750, 27.924],
    ["M8", 798.750, 27.924],
    ["M8", 813.750, 27.924],
    ["M8", 828.750, 27.924],
    ["M8", 843.750, 27.924],
    ["M8", 858.750, 27.924],
    ["M8", 873.750, 27.924],
    ["M8", 888.750, 27.924],
    ["M8", 903.750, 27.924],
    ["M8", 918.750, 27.924],
    ["M8", 933.750, 27.924],
    ["M8", 3.750, 47.924],
    ["M8", 18.750, 47.924],
    ["M8", 33.750, 47.924],
    ["M8", 48.750, 47.924],
    ["M8", 63.750, 47.924],
    ["M8", 78.750, 47.924],
    ["M8", 93.750, 47.924],
    ["M8", 108.750, 47.924],
    ["M8", 123.750, 47.924],
    ["M8", 138.750, 47.924],
    ["M8", 153.750, 47.924],
    ["M8", 168.750, 47.924],
    ["M8", 183.750, 47.924],
    ["M8", 198.750, 47.924],
    ["M8", 213.750, 47.924],
    ["M8", 228.750, 47.924],
    ["M8", 243.750, 47.924],
    ["M8", 258.750, 47.924],
    ["M8", 273.750, 47.924],
    ["M8", 288.750, 47.924],
    ["M8", 303.750, 47.924],
    ["M8", 318.750, 47.924],
    ["M8", 333.750, 47.924],
    ["M8", 348.750, 47.924],
    ["M8", 363.750, 47.924],
    ["M8", 378.750, 47.924],
    ["M8", 393.750, 47.924],
    ["M8", 408.750, 47.924],
    ["M8", 423.750, 47.924],
    ["M8", 438.750, 47.924],
    ["M8", 453.750, 47.924],
    ["M8", 468.750, 47.924],
    ["M8", 483.750, 47.924],
    ["M8", 498.750, 47.924],
    ["M8", 513.750, 47.924],
    ["M8", 528.750, 47.924],
    ["M8", 543.750, 47.924],
    ["M8", 558.750, 47.924],
    ["M8", 573.750, 47.924],
    ["M8", 588.750, 47.924],
    ["M8", 603.750, 47.924],
    ["M8", 618.750, 47.924],
    ["M8", 633.750, 47.924],
    ["M8", 648.750, 47.924],
    ["M8", 663.750, 47.924],
    ["M8", 678.750, 47.924],
    ["M8", 693.750, 47.924],
    ["M8", 708.750, 47.924],
    ["M8", 723.750, 47.924],
    ["M8", 738.750, 47.924],
    ["M8", 753.750, 47.924],
    ["M8", 768.750, 47.924],
    ["M8", 783.750, 47.924],
    ["M8", 798.750, 47.924],
    ["M8", 813.750, 47.924],
    ["M8", 828.750, 47.924],
    ["M8", 843.750, 47.924],
    ["M8", 858.750, 47.924],
    ["M8", 873.750, 47.924],
    ["M8", 888.750, 47.924],
    ["M8", 903.750, 47.924],
    ["M8", 918.750, 47.924],
    ["M8", 933.750, 47.924],
    ["M8", 3.750, 67.924],
    ["M8", 18.750, 67.924],
    ["M8", 33.750, 67.924],
    ["M8", 48.750, 67.924],
    ["M8", 63.750, 67.924],
    ["M8", 78.750, 67.924],
    ["M8", 93.750, 67.924],
    ["M8", 108.750, 67.924],
    ["M8", 123.750, 67.924],
    ["M8", 138.750, 67.924],
    ["M8", 153.750, 67.924],
    ["M8", 168.750, 67.924],
    ["M8", 183.750, 67.924],
    ["M8", 198.750, 67.924],
    ["M8", 213.750, 67.924],
    ["M8", 228.750, 67.924],
    ["M8", 243.750, 67.924],
    ["M8", 258.750, 67.924],
    ["M8", 273.750, 67.924],
    ["M8", 288.750, 67.924],
    ["M8", 303.750, 67.924],
    ["M8", 318.750, 67.924],
    ["M8", 333.750, 67.924],
    ["M8", 348.750, 67.924],
    ["M8", 363.750, 67.924],
    ["M8", 378.750, 67.924],
    ["M8", 393.750, 67.924],
    ["M8", 408.750, 67.924],
    ["M8", 423.750, 67.924],
    ["M8", 438.750, 67.924],
    ["M8", 453.750, 67.924],
    ["M8", 468.750, 67.924],
    ["M8", 483.750, 67.924],
    ["M8", 498.750, 67.924],
    ["M8", 513.750, 67.924],
    ["M8", 528.750, 67.924],
    ["M8", 543.750, 67.924],
    ["M8", 558.750, 67.924],
    ["M8", 573.750, 67.924],
    ["M8", 588.750, 67.924],
    ["M8", 603.750, 67.924],
    ["M8", 618.750, 67.924],
    ["M8", 633.750, 67.924],
    ["M8", 648.750, 67.924],
    ["M8", 663.750, 67.924],
    ["M8", 678.750, 67.924],
    ["M8", 693.750, 67.924],
    ["M8", 708.750, 67.924],
    ["M8", 723.750, 67.924],
    ["M8", 738.750, 67.924],
    ["M8", 753.750, 67.924],
    ["M8", 768.750, 67.924],
    ["M8", 783.750, 67.924],
    ["M8", 798.750, 67.924],
    ["M8", 813.750, 67.924],
    ["M8", 828.750, 67.924],
    ["M8", 843.750, 67.924],
    ["M8", 858.750, 67.924],
    ["M8", 873.750, 67.924],
    ["M8", 888.750, 67.924],
    ["M8", 903.750, 67.924],
    ["M8", 918.750, 67.924],
    ["M8", 933.750, 67.924],
    ["M8", 3.750, 87.924],
    ["M8", 18.750, 87.924],
    ["M8", 33.750, 87.924],
    ["M8", 48.750, 87.924],
    ["M8", 63.750, 87.924],
    ["M8", 78.750, 87.924],
    ["M8", 93.750, 87.924],
    ["M8", 108.750, 87.924],
    ["M8", 123.750, 87.924],
    ["M8", 138.750, 87.924],
    ["M8", 153.750, 87.924],
    ["M8", 168.750, 87.924],
    ["M8", 183.750, 87.924],
    ["M8", 198.750, 87.924],
    ["M8", 213.750, 87.924],
    ["M8", 228.750, 87.924],
    ["M8", 243.750, 87.924],
    ["M8", 258.750, 87.924],
    ["M8", 273.750, 87.924],
    ["M8", 288.750, 87.924],
    ["M8", 303.750, 87.924],
    ["M8", 318.750, 87.924],
    ["M8", 333.750, 87.924],
    ["M8", 348.750, 87.924],
    ["M8", 363.750, 87.924],
    ["M8", 378.750, 87.924],
    ["M8", 393.750, 87.924],
    ["M8", 408.750, 87.924],
    ["M8", 423.750, 87.924],
    ["M8", 438.750, 87.924],
    ["M8", 453.750, 87.924],
    ["M8", 468.750, 87.924],
    ["M8", 483.750, 87.924],
    ["M8", 498.750, 87.924],
    ["M8", 513.750, 87.924],
    ["M8", 528.750, 87.924],
    ["M8", 543.750, 87.924],
    ["M8", 558.750, 87.924],
    ["M8", 573.750, 87.924],
    ["M8", 588.750, 87.924],
    ["M8", 603.750, 87.924],
    ["M8", 618.750, 87.924],
    ["M8", 633.750, 87.924],
    ["M8", 648.750, 87.924],
    ["M8", 663.750, 87.924],
    ["M8", 678.750, 87.924],
    ["M8", 693.750, 87.924],
    ["M8", 708.750, 87.924],
    ["M8", 723.750, 87.924],
    ["M8", 738.750, 87.924],
    ["M8", 753.750, 87.924],
    ["M8", 768.750, 87.924],
    ["M8", 783.750, 87.924],
    ["M8", 798.750, 87.924],
    ["M8", 813.750, 87.924],
    ["M8", 828.750, 87.924],
    ["M8", 843.750, 87.924],
    ["M8", 858.750, 87.924],
    ["M8", 873.750, 87.924],
    ["M8", 888.750, 87.924],
    ["M8", 903.750, 87.924],
    ["M8", 918.750, 87.924],
    ["M8", 933.750, 87.924],
    ["M8", 3.750, 107.924],
    ["M8", 18.750, 107.924],
    ["M8", 33.750, 107.924],
    ["M8", 48.750, 107.924],
    ["M8", 63.750, 107.924],
    ["M8", 78.750, 107.924],
    ["M8", 93.750, 107.924],
    ["M8", 108.750, 107.924],
    ["M8", 123.750, 107.924],
    ["M8", 138.750, 107.924],
    ["M8", 153.750, 107.924],
    ["M8", 168.750, 107.924],
    ["M8", 183.750, 107.924],
    ["M8", 198.750, 107.924],
    ["M8", 213.750, 107.924],
    ["M8", 228.750, 107.924],
    ["M8", 243.750, 107.924],
    ["M8", 258.750, 107.924],
    ["M8", 273.750, 107.924],
    ["M8", 288.750, 107.924],
    ["M8", 303.750, 107.924],
    ["M8", 318.750, 107.924],
    ["M8", 333.750, 107.924],
    ["M8", 348.750, 107.924],
    ["M8", 363.750, 107.924],
    ["M8", 378.750, 107.924],
    ["M8", 393.750, 107.924],
    ["M8", 408.750, 107.924],
    ["M8", 423.750, 107.924],
    ["M8", 438.750, 107.924],
    ["M8", 453.750, 107.924],
    ["M8", 468.750, 107.924],
    ["M8", 483.750, 107.924],
    ["M8", 498.750, 107.924],
    ["M8", 513.750, 107.924],
    ["M8", 528.750, 107.924],
    ["M8", 543.750, 107.924],
    ["M8", 558.750, 107.924],
    ["M8", 573.750, 107.924],
    ["M8", 588.750, 107.924],
    ["M8", 603.750, 107.924],
    ["M8", 618.750, 107.924],
    ["M8", 633.750, 107.924],
    ["M8", 648.750, 107.924],
    ["M8", 663.750, 107.924],
    ["M8", 678.750, 107.924],
    ["M8", 693.750, 107.924],
    ["M8", 708.750, 107.924],
    ["M8", 723.750, 107.924],
    ["M8", 738.750, 107.924],
    ["M8", 753.750, 107.924],
    ["M8", 768.750, 107.924],
    ["M8", 783.750, 107.924],
    ["M8", 798.750, 107.924],
    ["M8", 813.750, 107.924],
    ["M8", 828.750, 107.924],
    ["M8", 843.750, 107.924],
    ["M8", 858.750, 107.924],
    ["M8", 873.750, 107.924],
    ["M8", 888.750, 107.924],
    ["M8", 903.750, 107.924],
    ["M8", 918.750, 107.924],
    ["M8", 933.750, 107.924],
    ["M8", 18.750, 115.316],
    ["M8", 33.750, 115.316],
    ["M8", 48.750, 115.316],
    ["M8", 63.750, 115.316],
    ["M8", 78.750, 115.316],
    ["M8", 93.750, 115.316],
    ["M8", 108.750, 115.316],
    ["M8", 123.750, 115.316],
    ["M8", 138.750, 115.316],
    ["M8", 153.750, 115.316],
    ["M8", 168.750, 115.316],
    ["M8", 183.750, 115.316],
    ["M8", 198.750, 115.316],
    ["M8", 213.750, 115.316],
    ["M8", 228.750, 115.316],
    ["M8", 243.750, 115.316],
    ["M8", 258.750, 115.316],
    ["M8", 273.750, 115.316],
    ["M8", 288.750, 115.316],
    ["M8", 303.750, 115.316],
    ["M8", 318.750, 115.316],
    ["M8", 333.750, 115.316],
    ["M8", 348.750, 115.316],
    ["M8", 363.750, 115.316],
    ["M8", 378.750, 115.316],
    ["M8", 393.750, 115.316],
    ["M8", 408.750, 115.316],
    ["M8", 423.750, 115.316],
    ["M8", 438.750, 115.316],
    ["M8", 453.750, 115.316],
    ["M8", 468.750, 115.316],
    ["M8", 483.750, 115.316],
    ["M8", 498.750, 115.316],
    ["M8", 513.750, 115.316],
    ["M8", 528.750, 115.316],
    ["M8", 543.750, 115.316],
    ["M8", 558.750, 115.316],
    ["M8", 573.750, 115.316],
    ["M8", 588.750, 115.316],
    ["M8", 603.750, 115.316],
    ["M8", 618.750, 115.316],
    ["M8", 633.750, 115.316],
    ["M8", 648.750, 115.316],
    ["M8", 663.750, 115.316],
    ["M8", 678.750, 115.316],
    ["M8", 693.750, 115.316],
    ["M8", 708.750, 115.316],
    ["M8", 723.750, 115.316],
    ["M8", 738.750, 115.316],
    ["M8", 753.750, 115.316],
    ["M8", 768.750, 115.316],
    ["M8", 783.750, 115.316],
    ["M8", 798.750, 115.316],
    ["M8", 813.750, 115.316],
    ["M8", 828.750, 115.316],
    ["M8", 843.750, 115.316],
    ["M8", 858.750, 115.316],
    ["M8", 873.750, 115.316],
    ["M8", 888.750, 115.316],
    ["M8", 903.750, 115.316],
    ["M8", 918.750, 115.316],
    ["M8", 933.750, 115.316],
]
sources.VSS = [
    ["M8", 11.250, 17.924],
    ["M8", 26.250, 17.924],
    ["M8", 41.250, 17.924],
    ["M8", 56.250, 17.924],
    ["M8", 71.250, 17.924],
    ["M8", 86.250, 17.924],
    ["M8", 101.250, 17.924],
    ["M8", 116.250, 17.924],
    ["M8", 131.250, 17.924],
    ["M8", 146.250, 17.924],
    ["M8", 161.250, 17.924],
    ["M8", 176.250, 17.924],
    ["M8", 191.250, 17.924],
    ["M8", 206.250, 17.924],
    ["M8", 221.250, 17.924],
    ["M8", 236.250, 17.924],
    ["M8", 251.250, 17.924],
    ["M8", 266.250, 17.924],
    ["M8", 281.250, 17.924],
    ["M8", 296.250, 17.924],
    ["M8", 311.250, 17.924],
    ["M8", 326.250, 17.924],
    ["M8", 341.250, 17.924],
    ["M8", 356.250, 17.924],
    ["M8", 371.250, 17.924],
    ["M8", 386.250, 17.924],
    ["M8", 401.250, 17.924],
    ["M8", 416.250, 17.924],
    ["M8", 431.250, 17.924],
    ["M8", 446.250, 17.924],
    ["M8", 461.250, 17.924],
    ["M8", 476.250, 17.924],
    ["M8", 491.250, 17.924],
    ["M8", 506.250, 17.924],
    ["M8", 521.250, 17.924],
    ["M8", 536.250, 17.924],
    ["M8", 551.250, 17.924],
    ["M8", 566.250, 17.924],
    ["M8", 581.250, 17.924],
    ["M8", 596.250, 17.924],
    ["M8", 611.250, 17.924],
    ["M8", 626.250, 17.924],
    ["M8", 641.250, 17.924],
    ["M8", 656.250, 17.924],
    ["M8", 671.250, 17.924],
    ["M8", 686.250, 17.924],
    ["M8", 701.250, 17.924],
    ["M8", 716.250, 17.924],
    ["M8", 731.250, 17.924],
    ["M8", 746.250, 17.924],
    ["M8", 761.250, 17.924],
    ["M8", 776.250, 17.924],
    ["M8", 791.250, 17.924],
    ["M8", 806.250, 17.924],
    ["M8", 821.250, 17.924],
    ["M8", 836.250, 17.924],
    ["M8", 851.250, 17.924],
    ["M8", 866.250, 17.924],
    ["M8", 881.250, 17.924],
    ["M8", 896.250, 17.924],
    ["M8", 911.250, 17.924],
    ["M8", 926.250, 17.924],
    ["M8", 11.250, 37.924],
    ["M8", 26.250, 37.924],
    ["M8", 41.250, 37.924],
    ["M8", 56.250, 37.924],
    ["M8", 71.250, 37.924],
    ["M8", 86.250, 37.924],
    ["M8", 101.250, 37.924],
    ["M8", 116.250, 37.924],
    ["M8", 131.250, 37.924],
    ["M8", 146.250, 37.924],
    ["M8", 161.250, 37.924],
    ["M8", 176.250, 37.924],
    ["M8", 191.250, 37.924],
    ["M8", 206.250, 37.924],
    ["M8", 221.250, 37.924],
    ["M8", 236.250, 37.924],
    ["M8", 251.250, 37.924],
    ["M8", 266.250, 37.924],
    ["M8", 281.250, 37.924],
    ["M8", 296.250, 37.924],
    ["M8", 311.250, 37.924],
    ["M8", 326.250, 37.924],
    ["M8", 341.250, 37.924],
    ["M8", 356.250, 37.924],
    ["M8", 371.250, 37.924],
    ["M8", 386.250, 37.924],
    ["M8", 401.250, 37.924],
    ["M8", 416.250, 37.924],
    ["M8", 431.250, 37.924],
    ["M8", 446.250, 37.924],
    ["M8", 461.250, 37.924],
    ["M8", 476.250, 37.924],
    ["M8", 491.250, 37.924],
    ["M8", 506.250, 37.924],
    ["M8", 521.250, 37.924],
    ["M8", 536.250, 37.924],
    ["M8", 551.250, 37.924],
    ["M8", 566.250, 37.924],
    ["M8", 581.250, 37.924],
    ["M8", 596.250, 37.924],
    ["M8", 611.250, 37.924],
    ["M8", 626.250, 37.924],
    ["M8", 641.250, 37.924],
    ["M8", 656.250, 37.924],
    ["M8", 671.250, 37.924],
    ["M8", 686.250, 37.924],
    ["M8", 701.250, 37.924],
    ["M8", 716.250, 37.924],
    ["M8", 731.250, 37.924],
    ["M8", 746.250, 37.924],
    ["M8", 761.250, 37.924],
    ["M8", 776.250, 37.924],
    ["M8", 791.250, 37.924],
    ["M8", 806.250, 37.924],
    ["M8", 821.250, 37.924],
    ["M8", 836.250, 37.924],
    ["M8", 851.250, 37.924],
    ["M8", 866.250, 37.924],
    ["M8", 881.250, 37.924],
    ["M8", 896.250, 37.924],
    ["M8", 911.250, 37.924],
    ["M8", 926.250, 37.924],
    ["M8", 11.250, 57.924],
    ["M8", 26.250, 57.924],
    ["M8", 41.250, 57.924],
    ["M8", 56.250, 57.924],
    ["M8", 71.250, 57.924],
    ["M8", 86.250, 57.924],
    ["M8", 101.250, 57.924],
    ["M8", 116.250, 57.924],
    ["M8", 131.250, 57.924],
    ["M8", 146.250, 57.924],
    ["M8", 161.250, 57.924],
    ["M8", 176.250, 57.924],
    ["M8", 191.250, 57.924],
    ["M8", 206.250, 57.924],
    ["M8", 221.250, 57.924],
    ["M8", 236.250, 57.924],
    ["M8", 251.250, 57.924],
    ["M8", 266.250, 57.924],
    ["M8", 281.250, 57.924],
    ["M8", 296.250, 57.924],
    ["M8", 311.250, 57.924],
    ["M8", 326.250, 57.924],
    ["M8", 341.250, 57.924],
    ["M8", 356.250, 57.924],
    ["M8", 371.250, 57.924],
    ["M8", 386.250, 57.924],
    ["M8", 401.250, 57.924],
    ["M8", 416.250, 57.924],
    ["M8", 431.250, 57.924],
    ["M8", 446.250, 57.924],
    ["M8", 461.250, 57.924],
    ["M8", 476.250, 57.924],
    ["M8", 491.250, 57.924],
    ["M8", 506.250, 57.924],
    ["M8", 521.250, 57.924],
    ["M8", 536.250, 57.924],
    ["M8", 551.250, 57.924],
    ["M8", 566.250, 57.924],
    ["M8", 581.250, 57.924],
    ["M8", 596.250, 57.924],
    ["M8", 611.250, 57.924],
    ["M8", 626.250, 57.924],
    ["M8", 641.250, 57.924],
    ["M8", 656.250, 57.924],
    ["M8", 671.250, 57.924],
    ["M8", 686.250, 57.924],
    ["M8", 701.250, 57.924],
    ["M8", 716.250, 57.924],
    ["M8", 731.250, 57.924],
    ["M8", 746.250, 57.924],
    ["M8", 761.250, 57.924],
    ["M8", 776.250, 57.924],
    ["M8", 791.250, 57.924],
    ["M8", 806.250, 57.924],
    ["M8", 821.250, 57.924],
    ["M8", 836.250, 57.924],
    ["M8", 851.250, 57.924],
    ["M8", 866.250, 57.924],
    ["M8", 881.250, 57.924],
    ["M8", 896.250, 57.924],
    ["M8", 911.250, 57.924],
    ["M8", 926.250, 57.924],
    ["M8", 11.250, 77.924],
    ["M8", 26.250, 77.924],
    ["M8", 41.250, 77.924],
    ["M8", 56.250, 77.924],
    ["M8", 71.250, 77.924],
    ["M8", 86.250, 77.924],
    ["M8", 101.250, 77.924],
    ["M8", 116.250, 77.924],
    ["M8", 131.250, 77.924],
    ["M8", 146.250, 77.924],
    ["M8", 161.250, 77.924],
    ["M8", 176.250, 77.924],
    ["M8", 191.250, 77.924],
    ["M8", 206.250, 77.924],
    ["M8", 221.250, 77.924],
    ["M8", 236.250, 77.924],
    ["M8", 251.250, 77.924],
    ["M8", 266.250, 77.924],
    ["M8", 281.250, 77.924],
    ["M8", 296.250, 77.924],
    ["M8", 311.250, 77.924],
    ["M8", 326.250, 77.924],
    ["M8", 341.250, 77.924],
    ["M8", 356.250, 77.924],
    ["M8", 371.250, 77.924],
    ["M8", 386.250, 77.924],
    ["M8", 401.250, 77.924],
    ["M8", 416.250, 77.924],
    ["M8", 431.250, 77.924],
    ["M8", 446.250, 77.924],
    ["M8", 461.250, 77.924],
    ["M8", 476.250, 77.924],
    ["M8", 491.250, 77.924],
    ["M8", 506.250, 77.924],
    ["M8", 521.250, 77.924],
    ["M8", 536.250, 77.924],
    ["M8", 551.250, 77.924],
    ["M8", 566.250, 77.924],
    ["M8", 581.250, 77.924],
    ["M8", 596.250, 77.924],
    ["M8", 611.250, 77.924],
    ["M8", 626.250, 77.924],
    ["M8", 641.250, 77.924],
    ["M8", 656.250, 77.924],
    ["M8", 671.250, 77.924],
    ["M8", 686.250, 77.924],
    ["M8", 701.250, 77.924],
    ["M8", 716.250, 77.924],
    ["M8", 731.250, 77.924],
    ["M8", 746.250, 77.924],
    ["M8", 761.250, 77.924],
    ["M8", 776.250, 77.924],
    ["M8", 791.250, 77.924],
    ["M8", 806.250, 77.924],
    ["M8", 821.250, 77.924],
    ["M8", 836.250, 77.924],
    ["M8", 851.250, 77.924],
    ["M8", 866.250, 77.924],
    ["M8", 881.250, 77.924],
    ["M8", 896.250, 77.924],
    ["M8", 911.250, 77.924],
    ["M8", 926.250, 77.924],
    ["M8", 11.250, 97.924],
    ["M8", 26.250, 97.924],
    ["M8", 41.250, 97.924],
    ["M8", 56.250, 97.924],
    ["M8", 71.250, 97.924],
    ["M8", 86.250, 97.924],
    ["M8", 101.250, 97.924],
    ["M8", 116.250, 97.924],
    ["M8", 131.250, 97.924],
    ["M8", 146.250, 97.924],
    ["M8", 161.250, 97.924],
    ["M8", 176.250, 97.924],
    ["M8", 191.250, 97.924],
    ["M8", 206.250, 97.924],
    ["M8", 221.250, 97.924],
    ["M8", 236.250, 97.924],
    ["M8", 251.250, 97.924],
    ["M8", 266.250, 97.924],
    ["M8", 281.250, 97.924],
    ["M8", 296.250, 97.924],
    ["M8", 311.250, 97.924],
    ["M8", 326.250, 97.924],
    ["M8", 341.250, 97.924],
    ["M8", 356.250, 97.924],
    ["M8", 371.250, 97.924],
    ["M8", 386.250, 97.924],
    ["M8", 401.250, 97.924],
    ["M8", 416.250, 97.924],
    ["M8", 431.250, 97.924],
    ["M8", 446.250, 97.924],
    ["M8", 461.250, 97.924],
    ["M8", 476.250, 97.924],
    ["M8", 491.250, 97.924],
    ["M8", 506.250, 97.924],
    ["M8", 521.250, 97.924],
    ["M8", 536.250, 97.924],
    ["M8", 551.250, 97.924],
    ["M8", 566.250, 97.924],
    ["M8", 581.250, 97.924],
    ["M8", 596.250, 97.924],
    ["M8", 611.250, 97.924],
    ["M8", 626.250, 97.924],
    ["M8", 641.250, 97.924],
    ["M8", 656.250, 97.924],
    ["M8", 671.250, 97.924],
    ["M8", 686.250, 97.924],
    ["M8", 701.250, 97.924],
    ["M8", 716.250, 97.924],
    ["M8", 731.250, 97.924],
    ["M8", 746.250, 97.924],
    ["M8", 761.250, 97.924],
    ["M8", 776.250, 97.924],
    ["M8", 791.250, 97.924],
    ["M8", 806.250, 97.924],
    ["M8", 821.250, 97.924],
    ["M8", 836.250, 97.924],
    ["M8", 851.250, 97.924],
    ["M8", 866.250, 97.924],
    ["M8", 881.250, 97.924],
    ["M8", 896.250, 97.924],
    ["M8", 911.250, 97.924],
    ["M8", 926.250, 97.924],
    ["M8", 11.250, 117.924],
    ["M8", 26.250, 117.924],
    ["M8", 41.250, 117.924],
    ["M8", 56.250, 117.924],
    ["M8", 71.250, 117.924],
    ["M8", 86.250, 117.924],
    ["M8", 101.250, 117.924],
    ["M8", 116.250, 117.924],
    ["M8", 131.250, 117.924],
    ["M8", 146.250, 117.924],
    ["M8", 161.250, 117.924],
    ["M8", 176.250, 117.924],
    ["M8", 191.250, 117.924],
    ["M8", 206.250, 117.924],
    ["M8", 221.250, 117.924],
    ["M8", 236.250, 117.924],
    ["M8", 251.250, 117.924],
    ["M8", 266.250, 117.924],
    ["M8", 281.250, 117.924],
    ["M8", 296.250, 117.924],
    ["M8", 311.250, 117.924],
    ["M8", 326.250, 117.924],
    ["M8", 341.250, 117.924],
    ["M8", 356.250, 117.924],
    ["M8", 371.250, 117.924],
    ["M8", 386.250, 117.924],
    ["M8", 401.250, 117.924],
    ["M8", 416.250, 117.924],
    ["M8", 431.250, 117.924],
    ["M8", 446.250, 117.924],
    ["M8", 461.250, 117.924],
    ["M8", 476.250, 117.924],
    ["M8", 491.250, 117.924],
    ["M8", 506.250, 117.924],
    ["M8", 521.250, 117.924],
    ["M8", 536.250, 117.924],
    ["M8", 551.250, 117.924],
    ["M8", 566.250, 117.924],
    ["M8", 581.250, 117.924],
    ["M8", 596.250, 117.924],
    ["M8", 611.250, 117.924],
    ["M8", 626.250, 117.924],
    ["M8", 641.250, 117.924],
    ["M8", 656.250, 117.924],
    ["M8", 671.250, 117.924],
    ["M8", 686.250, 117.924],
    ["M8", 701.250, 117.924],
    ["M8", 716.250, 117.924],
    ["M8", 731.250, 117.924],
    ["M8", 746.250, 117.924],
    ["M8", 761.250, 117.924],
    ["M8", 776.250, 117.924],
    ["M8", 791.250, 117.924],
    ["M8", 806.250, 117.924],
    ["M8", 821.250, 117.924],
    ["M8", 836.250, 117.924],
    ["M8", 851.250, 117.924],
    ["M8", 866.250, 117.924],
    ["M8", 881.250, 117.924],
    ["M8", 896.250, 117.924],
    ["M8", 911.250, 117.924],
    ["M8", 926.250, 117.924],
]
