include = "signoff/fluorite_mpe.limits.toml"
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

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after the first global placement"

# Saturation of a bin takes at least 2^20 samples in one bin (the count) or 2^31 (the sum),
# and a run ends at 1,048,575 samples; no testbench run is that long.
[[coverage.exclude]]
module = "mpe_binacc"
text = ["record = run_full ?", "write_sum = sum_over ?", "write_count = count_over ?"]
reason = "saturation and full runs need over a million samples in one bin, beyond any short run"
