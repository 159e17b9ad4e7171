# The metal-only ECO trial: the test change eco/trial carried out on the spares of the grade's
# final layout. Equivalence is against the changed RTL and its synthesis, and the frozen check
# keeps the base layers of that layout. The hold goals are the base layout's signed-off hold,
# and the setup goals the 30 ps guard band or the base's signed-off setup where that is less,
# which make eco-hold-goals writes from its sign-off report. On the grade's layout the trial
# stops at its plan, so no trial of the grade has been signed off with this file.
# Another change is judged in a build folder of its own, given as -D eco=FOLDER.
include = ["signoff/fluorite_mpe_1g2.limits.toml", "$eco/hold_goals.toml"]
name = "fluorite_mpe_eco_trial"
design = "$eco/design.json"

[vars]
eco = "build/eco_trial"

[files]
synth = "$eco/synth/fluorite_mpe.v"
def = "$eco/flow/final.def"
gds = "$eco/flow/final.gds"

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

# Spare cells are rewired in metal alone: every cell of the final layout, spares and fill
# included, keeps its master and place.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only change: the patch is wired from spare cells already in the base layers, and no cell is added, moved or resized"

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
