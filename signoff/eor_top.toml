# The feed points under each bump's pad are generated with the grid (see the included sources file).
include = ["signoff/eor_top.limits.toml", "signoff/eor_top.sources.toml"]
design = "design.json"
patience = 3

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
gds = "$slice/6_final.gds"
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

# CROSSINGS
# The APB and core clocks are asynchronous. Requests, acknowledges and the core's ready flag
# cross through two-flop synchronizers. Everything else that crosses is held stable by the
# handshake that a synchronizer qualifies.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_if.chan_req", "u_core_regs.chan_ack", "u_core_regs.core_ready"]
reason = "request, acknowledge and ready flags, each through its own eor_sync on the receiving clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
reason = "each reset port is asserted asynchronously and released through a two-stage eor_reset_sync on its own clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_if.chan_addr", "u_apb_if.chan_wdata", "u_apb_if.chan_write", "u_apb_if.stage_table", "u_apb_if.stage_way", "u_apb_if.stage_index", "u_apb_if.tw_data_q", "u_apb_if.tw_mask_q"]
reason = "APB command and staged table write, held from before the request rises until its acknowledge returns. The core samples them only after the synchronized request, the table write through the command clock gate."

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.chan_rdata", "u_core_regs.chan_error"]
reason = "read data and error, loaded only when the core executes an access and not cleared by a core reset, so they are held from the acknowledge until the APB side has taken them and issued its next request. The APB side samples them only after the synchronized acknowledge."

# STRUCTURE
# Only ACK messages are sent, so the type bits other than 61 stay zero, and bits
# 42:0 are reserved and sent as zero.
[[allow]]
what = "constant_output"
names = ["epoch_out_data[0]", "epoch_out_data[1]", "epoch_out_data[2]", "epoch_out_data[3]", "epoch_out_data[4]", "epoch_out_data[5]", "epoch_out_data[6]", "epoch_out_data[7]", "epoch_out_data[8]", "epoch_out_data[9]", "epoch_out_data[10]", "epoch_out_data[11]", "epoch_out_data[12]", "epoch_out_data[13]", "epoch_out_data[14]", "epoch_out_data[15]", "epoch_out_data[16]", "epoch_out_data[17]", "epoch_out_data[18]", "epoch_out_data[19]", "epoch_out_data[20]", "epoch_out_data[21]", "epoch_out_data[22]", "epoch_out_data[23]", "epoch_out_data[24]", "epoch_out_data[25]", "epoch_out_data[26]", "epoch_out_data[27]", "epoch_out_data[28]", "epoch_out_data[29]", "epoch_out_data[30]", "epoch_out_data[31]", "epoch_out_data[32]", "epoch_out_data[33]", "epoch_out_data[34]", "epoch_out_data[35]", "epoch_out_data[36]", "epoch_out_data[37]", "epoch_out_data[38]", "epoch_out_data[39]", "epoch_out_data[40]", "epoch_out_data[41]", "epoch_out_data[42]", "epoch_out_data[60]", "epoch_out_data[62]", "epoch_out_data[63]"]
reason = "the epoch output only sends ACK (type 2), with bits 42:0 reserved and sent as zero"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte address bits are ignored"

# The slice holds these result bits at zero by the result format (the slice's
# own configuration lists them as constant outputs), so its views give them no
# clock and the top sees them as unclocked.
[[crossing]]
scheme = "static"
from = ["u_slice*.res_data[0]", "u_slice*.res_data[1]", "u_slice*.res_data[2]", "u_slice*.res_data[3]", "u_slice*.res_data[4]", "u_slice*.res_data[5]", "u_slice*.res_data[6]", "u_slice*.res_data[7]", "u_slice*.res_data[8]", "u_slice*.res_data[9]", "u_slice*.res_data[10]", "u_slice*.res_data[11]", "u_slice*.res_data[12]", "u_slice*.res_data[13]", "u_slice*.res_data[14]", "u_slice*.res_data[15]", "u_slice*.res_data[147]", "u_slice*.res_data[148]", "u_slice*.res_data[149]", "u_slice*.res_data[151]", "u_slice*.res_data[153]", "u_slice*.res_data[154]", "u_slice*.res_data[156]", "u_slice*.res_data[157]", "u_slice*.res_data[158]", "u_slice*.res_data[256]"]
reason = "tied to zero inside the slice: bytes 30 and 31 of a string of at most 30 bytes, the low bit of an even length, and the bits of bytes 12 and 13 that are zero in 0x8100, 0x8847 and 0x0000"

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
