include = "signoff/eor_slice.limits.toml"
design = "designs/eor_slice.json"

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
synth = "build/eor_slice/results/asap7/eor_slice/base/1_2_yosys.v"
odb = "build/eor_slice/results/asap7/eor_slice/base/6_final.odb"
gds = "build/eor_slice/results/asap7/eor_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/eor_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/eor_slice/shift.sdc"]

[power]
workload = "test=workload"
