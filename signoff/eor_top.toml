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
reason = "read data and error, held by the core until the request drops. The APB side samples them only after the synchronized acknowledge."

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
