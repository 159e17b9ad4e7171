include = "signoff/fluorite_mpe_1g2.limits.toml"
design = "design.json"

[files]
synth = "build/synth/fluorite_mpe.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fluorite_mpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fluorite_mpe_shift.sdc"]

# the kit's SRAM model ORs a write into the old word, so the project's own model stands in
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains are stitched by clock branch after the first global placement"

# A visit record fills after 1,048,575 samples in one bin, and the run simulates 964 us.
# The RTL takes 5.4 to 8.5 s for it (110 to 180 us/s), but the final netlist runs at 1.6 us/s,
# about 10 minutes a start and 40 for gate simulation's four, so the run stands apart from the
# design's bench and gate simulation leaves it out. Counts and sums saturate in test=fit_edges.
[[extra_bench]]
top = "fluorite_mpe_tb"
files = ["tb/models/fakeram_256x64.v", "tb/models/ICGx1_ASAP7_75t_L.v", "tb/fluorite_mpe_tb.sv"]
plusargs = ["+test=long_run +watchdog_us=1500"]

# The spare-cell groups go onto the routed layout after the Vt swap and the hold ECO, whose DEF
# the same run builds. The spares take free sites and only their tie nets are routed, on M2 and M3 with V1
# vias down to the cell pins, so every other net keeps its wires on every layer.
[frozen]
start = "build/flow/7_eco.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad",
          "V0", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
except = ["spare_g*"]
reason = "spare groups take free sites and their tie nets run on M2 and M3 and reach their pins by V1 vias, so no cell moves or changes and no other wire moves; the spare flops count as new clock-tree sinks although their clock pins are tied low"

# unread command bits
[[allow]]
what = "unread_input"
names = ["cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]"]
reason = "header bits 27:24 are zero by the interface and unchecked, and payload words carry data in bits 23:0 only"

# queue pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_fifo.wr_gray", "u_cmd_fifo.rd_gray", "u_res_fifo.wr_gray", "u_res_fifo.rd_gray"]
reason = "Gray-coded queue pointers, each through a two-flop mpe_sync in the other clock's domain"

# reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_core.stage_n", "u_core_rst_fab.stage_n"]
modes = ["func"]
reason = "the core reset pin enters a two-flop mpe_reset_sync of plain flops in each domain, for assertion and release alike"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_fab_rst_core.stage_n", "u_fab_rst_fab.stage_n"]
modes = ["func"]
reason = "the fabric reset pin enters a two-flop mpe_reset_sync of plain flops in each domain, for assertion and release alike"

# queue words
[[crossing]]
scheme = "qualified"
from = ["u_cmd_fifo.g_word[*].value"]
to = ["u_cmd_fifo.out_data"]
reason = "command words are read through the read-side mux and loaded only on a pop, which follows from the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_res_fifo.g_word[*].value"]
to = ["u_res_fifo.out_data"]
reason = "result words are read through the read-side mux and loaded only on a pop, which follows from the synchronized write pointer"

# The drop is fed only where the chip's M8 straps cross the M7 supply straps, every 20 um
# for each rail with VDD and VSS 10 um apart. signoff/power_sources.py writes the lists
# from the final DEF, and must run again whenever the grid or the die moves.
[power]
mode = "func"
corner = "TT"
sources.VDD = [
    ["M7", 4.800, 5.620],
    ["M7", 4.800, 25.620],
    ["M7", 4.800, 45.620],
    ["M7", 4.800, 65.620],
    ["M7", 4.800, 85.620],
    ["M7", 4.800, 105.620],
    ["M7", 15.600, 5.620],
    ["M7", 15.600, 25.620],
    ["M7", 15.600, 45.620],
    ["M7", 15.600, 65.620],
    ["M7", 15.600, 85.620],
    ["M7", 15.600, 105.620],
    ["M7", 26.400, 5.620],
    ["M7", 26.400, 25.620],
    ["M7", 26.400, 45.620],
    ["M7", 26.400, 65.620],
    ["M7", 26.400, 85.620],
    ["M7", 26.400, 105.620],
    ["M7", 37.200, 5.620],
    ["M7", 37.200, 25.620],
    ["M7", 37.200, 45.620],
    ["M7", 37.200, 65.620],
    ["M7", 37.200, 85.620],
    ["M7", 37.200, 105.620],
    ["M7", 48.000, 5.620],
    ["M7", 48.000, 25.620],
    ["M7", 48.000, 45.620],
    ["M7", 48.000, 65.620],
    ["M7", 48.000, 85.620],
    ["M7", 48.000, 105.620],
    ["M7", 58.800, 5.620],
    ["M7", 58.800, 25.620],
    ["M7", 58.800, 45.620],
    ["M7", 58.800, 65.620],
    ["M7", 58.800, 85.620],
    ["M7", 58.800, 105.620],
    ["M7", 69.600, 5.620],
    ["M7", 69.600, 25.620],
    ["M7", 69.600, 45.620],
    ["M7", 69.600, 65.620],
    ["M7", 69.600, 85.620],
    ["M7", 69.600, 105.620],
    ["M7", 80.400, 5.620],
    ["M7", 80.400, 25.620],
    ["M7", 80.400, 45.620],
    ["M7", 80.400, 65.620],
    ["M7", 80.400, 85.620],
    ["M7", 80.400, 105.620],
    ["M7", 91.200, 5.620],
    ["M7", 91.200, 25.620],
    ["M7", 91.200, 45.620],
    ["M7", 91.200, 65.620],
    ["M7", 91.200, 85.620],
    ["M7", 91.200, 105.620],
    ["M7", 102.000, 5.620],
    ["M7", 102.000, 25.620],
    ["M7", 102.000, 45.620],
    ["M7", 102.000, 65.620],
    ["M7", 102.000, 85.620],
    ["M7", 102.000, 105.620],
    ["M7", 112.800, 5.620],
    ["M7", 112.800, 25.620],
    ["M7", 112.800, 45.620],
    ["M7", 112.800, 65.620],
    ["M7", 112.800, 85.620],
    ["M7", 112.800, 105.620],
    ["M7", 123.600, 5.620],
    ["M7", 123.600, 25.620],
    ["M7", 123.600, 45.620],
    ["M7", 123.600, 65.620],
    ["M7", 123.600, 85.620],
    ["M7", 123.600, 105.620],
    ["M7", 134.400, 5.620],
    ["M7", 134.400, 25.620],
    ["M7", 134.400, 45.620],
    ["M7", 134.400, 65.620],
    ["M7", 134.400, 85.620],
    ["M7", 134.400, 105.620],
    ["M7", 145.200, 5.620],
    ["M7", 145.200, 25.620],
    ["M7", 145.200, 45.620],
    ["M7", 145.200, 65.620],
    ["M7", 145.200, 85.620],
    ["M7", 145.200, 105.620],
    ["M7", 156.000, 5.620],
    ["M7", 156.000, 25.620],
    ["M7", 156.000, 45.620],
    ["M7", 156.000, 65.620],
    ["M7", 156.000, 85.620],
    ["M7", 156.000, 105.620],
    ["M7", 166.800, 5.620],
    ["M7", 166.800, 25.620],
    ["M7", 166.800, 45.620],
    ["M7", 166.800, 65.620],
    ["M7", 166.800, 85.620],
    ["M7", 166.800, 105.620],
    ["M7", 177.600, 5.620],
    ["M7", 177.600, 25.620],
    ["M7", 177.600, 45.620],
    ["M7", 177.600, 65.620],
    ["M7", 177.600, 85.620],
    ["M7", 177.600, 105.620],
    ["M7", 188.400, 5.620],
    ["M7", 188.400, 25.620],
    ["M7", 188.400, 45.620],
    ["M7", 188.400, 65.620],
    ["M7", 188.400, 85.620],
    ["M7", 188.400, 105.620],
    ["M7", 199.200, 5.620],
    ["M7", 199.200, 25.620],
    ["M7", 199.200, 45.620],
    ["M7", 199.200, 65.620],
    ["M7", 199.200, 85.620],
    ["M7", 199.200, 105.620],
    ["M7", 210.000, 5.620],
    ["M7", 210.000, 25.620],
    ["M7", 210.000, 45.620],
    ["M7", 210.000, 65.620],
    ["M7", 210.000, 85.620],
    ["M7", 210.000, 105.620],
]
sources.VSS = [
    ["M7", 4.160, 15.620],
    ["M7", 4.160, 35.620],
    ["M7", 4.160, 55.620],
    ["M7", 4.160, 75.620],
    ["M7", 4.160, 95.620],
    ["M7", 14.960, 15.620],
    ["M7", 14.960, 35.620],
    ["M7", 14.960, 55.620],
    ["M7", 14.960, 75.620],
    ["M7", 14.960, 95.620],
    ["M7", 25.760, 15.620],
    ["M7", 25.760, 35.620],
    ["M7", 25.760, 55.620],
    ["M7", 25.760, 75.620],
    ["M7", 25.760, 95.620],
    ["M7", 36.560, 15.620],
    ["M7", 36.560, 35.620],
    ["M7", 36.560, 55.620],
    ["M7", 36.560, 75.620],
    ["M7", 36.560, 95.620],
    ["M7", 47.360, 15.620],
    ["M7", 47.360, 35.620],
    ["M7", 47.360, 55.620],
    ["M7", 47.360, 75.620],
    ["M7", 47.360, 95.620],
    ["M7", 58.160, 15.620],
    ["M7", 58.160, 35.620],
    ["M7", 58.160, 55.620],
    ["M7", 58.160, 75.620],
    ["M7", 58.160, 95.620],
    ["M7", 68.960, 15.620],
    ["M7", 68.960, 35.620],
    ["M7", 68.960, 55.620],
    ["M7", 68.960, 75.620],
    ["M7", 68.960, 95.620],
    ["M7", 79.760, 15.620],
    ["M7", 79.760, 35.620],
    ["M7", 79.760, 55.620],
    ["M7", 79.760, 75.620],
    ["M7", 79.760, 95.620],
    ["M7", 90.560, 15.620],
    ["M7", 90.560, 35.620],
    ["M7", 90.560, 55.620],
    ["M7", 90.560, 75.620],
    ["M7", 90.560, 95.620],
    ["M7", 101.360, 15.620],
    ["M7", 101.360, 35.620],
    ["M7", 101.360, 55.620],
    ["M7", 101.360, 75.620],
    ["M7", 101.360, 95.620],
    ["M7", 112.160, 15.620],
    ["M7", 112.160, 35.620],
    ["M7", 112.160, 55.620],
    ["M7", 112.160, 75.620],
    ["M7", 112.160, 95.620],
    ["M7", 122.960, 15.620],
    ["M7", 122.960, 35.620],
    ["M7", 122.960, 55.620],
    ["M7", 122.960, 75.620],
    ["M7", 122.960, 95.620],
    ["M7", 133.760, 15.620],
    ["M7", 133.760, 35.620],
    ["M7", 133.760, 55.620],
    ["M7", 133.760, 75.620],
    ["M7", 133.760, 95.620],
    ["M7", 144.560, 15.620],
    ["M7", 144.560, 35.620],
    ["M7", 144.560, 55.620],
    ["M7", 144.560, 75.620],
    ["M7", 144.560, 95.620],
    ["M7", 155.360, 15.620],
    ["M7", 155.360, 35.620],
    ["M7", 155.360, 55.620],
    ["M7", 155.360, 75.620],
    ["M7", 155.360, 95.620],
    ["M7", 166.160, 15.620],
    ["M7", 166.160, 35.620],
    ["M7", 166.160, 55.620],
    ["M7", 166.160, 75.620],
    ["M7", 166.160, 95.620],
    ["M7", 176.960, 15.620],
    ["M7", 176.960, 35.620],
    ["M7", 176.960, 55.620],
    ["M7", 176.960, 75.620],
    ["M7", 176.960, 95.620],
    ["M7", 187.760, 15.620],
    ["M7", 187.760, 35.620],
    ["M7", 187.760, 55.620],
    ["M7", 187.760, 75.620],
    ["M7", 187.760, 95.620],
    ["M7", 198.560, 15.620],
    ["M7", 198.560, 35.620],
    ["M7", 198.560, 55.620],
    ["M7", 198.560, 75.620],
    ["M7", 198.560, 95.620],
    ["M7", 209.360, 15.620],
    ["M7", 209.360, 35.620],
    ["M7", 209.360, 55.620],
    ["M7", 209.360, 75.620],
    ["M7", 209.360, 95.620],
    ["M7", 220.160, 15.620],
    ["M7", 220.160, 35.620],
    ["M7", 220.160, 55.620],
    ["M7", 220.160, 75.620],
    ["M7", 220.160, 95.620],
]
