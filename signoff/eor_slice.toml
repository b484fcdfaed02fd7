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

[vars]
results = "build/eor_slice/results/asap7/eor_slice/base"
database = "6_final.odb"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$database"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/eor_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/eor_slice/shift.sdc"]

[power]
workload = "test=workload"

# PORT BUDGETS
# The slice's own budget: 943 ps less 30 ps uncertainty, 40 ps offset between
# the levels' mean clock arrivals and 30 ps OCV leaves 843 ps, of which the
# slice keeps 394 ps inside, so 519 ps stands outside each pin.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.519]
output_ns = [0.0, 0.519]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
