include = "signoff/eor_top.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis, which rewires scan_in and scan_out"

[files]
synth = "build/eor_top/results/asap7/eor_top/base/1_synth.v"
odb = "build/eor_top/results/asap7/eor_top/base/6_final.odb"
gds = "build/eor_top/results/asap7/eor_top/base/6_final.gds"
