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

# STRUCTURE
# The rewrite string is at most 30 bytes, so bytes 30 and 31 (bits 15:0) are
# always zero, and its length is always even (bit 256). Bytes 12 and 13 hold
# 0x8100, 0x8847 or zero, so the bits that are zero in all three are constant.
[[allow]]
what = "constant_output"
names = ["res_data[0]", "res_data[1]", "res_data[2]", "res_data[3]", "res_data[4]", "res_data[5]", "res_data[6]", "res_data[7]", "res_data[8]", "res_data[9]", "res_data[10]", "res_data[11]", "res_data[12]", "res_data[13]", "res_data[14]", "res_data[15]", "res_data[147]", "res_data[148]", "res_data[149]", "res_data[151]", "res_data[153]", "res_data[154]", "res_data[156]", "res_data[157]", "res_data[158]", "res_data[256]"]
reason = "zero by the result format: bytes 30 and 31 of a string of at most 30 bytes, the low bit of an even length, and the bits of bytes 12 and 13 that are zero in 0x8100, 0x8847 and 0x0000"

[[allow]]
what = "unread_input"
names = ["req_data[55]", "req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]", "req_data[61]", "req_data[62]", "req_data[63]"]
reason = "request bits 63:55 are reserved and ignored"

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
