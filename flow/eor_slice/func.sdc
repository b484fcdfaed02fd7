# CLOCKS
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
# The tree is held to the clock-pin slew limit at SS, so repair after the tree
# fixes the long leaf nets of gated branches.
set_max_transition 60 -clock_path [get_clocks core_clk]

# MODE
# Shift paths are held off by scan_en low. The flow sets EOR_SCAN_EN_FREE to leave
# scan_en free, so that its repair also sees the shift paths.
if {![info exists ::env(EOR_SCAN_EN_FREE)] || !$::env(EOR_SCAN_EN_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakerams have only a typical view, so their own delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# PORT ELECTRICAL
# Inputs come from a top-level register or repeater next to the pin, and outputs
# drive one such repeater and a few microns of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The slice keeps 394 ps between its pins and its boundary registers, which
# leaves 519 ps of the period, less 30 ps of uncertainty, outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 519 $data_inputs
# A minimum of 0 credits the top with no clock-to-output or wire delay, the
# hardest case for hold at the boundary registers.
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 519 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# FLOW ONLY
# With scan_en left free, its own paths to every SE pin and clock gate would be
# repaired against the 519 ps budget. Both modes hold it constant at sign-off,
# so the flow leaves them out.
if {[info exists ::env(EOR_SCAN_EN_FREE)] && $::env(EOR_SCAN_EN_FREE)} {
  set_false_path -from [get_ports scan_en]

  # Before routing, hold repair works from placement estimates, which read the
  # inputs up to 27 ps looser at FF than the extracted wires (tw_data[45] in
  # rebuild-13: the clock and reference about 10 ps later, the wire up to 9 ps
  # longer). The flow therefore repairs the inputs to a minimum 30 ps below the
  # budget. On the routed database the two agree within 0.2 ps.
  set_input_delay {*}$outside -min -30 $data_inputs
}
