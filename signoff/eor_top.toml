include = "signoff/eor_top.limits.toml"
design = "design.json"

[vars]
results = "build/eor_top/results/asap7/eor_top/base"
slice = "build/eor_slice/results/asap7/eor_slice/base"

[[mode]]
name = "func"
sdc = ["flow/eor_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/eor_top/shift.sdc"]

[[macro]]
name = "eor_slice"
lef = "$slice/eor_slice.lef"
lib = { slow = "$slice/eor_slice_slow.lib", typical = "$slice/eor_slice_typical.lib", fast = "$slice/eor_slice_fast.lib" }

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
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# SCAN PORTS
# The scan ports carry no data in func but still reach the chains, so they
# keep 40% of the period there, as the SDC sets; in shift they get 40% of
# the 10 ns period. In shift the other ports keep their func budgets.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.47]
