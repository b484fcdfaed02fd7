# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
# The tree is held to the clock-pin slew limit at SS, so repair after the tree
# fixes the long leaf nets of gated branches.
set_max_transition 60 -clock_path [get_clocks core_clk]

# MODE
# Shifting: every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakerams have only a typical view, so their own delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The functional budgets hold in shift too, scan_in and scan_out among them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 519 $data_inputs
# A minimum of 0 credits the top with no clock-to-output or wire delay, the
# hardest case for hold at the boundary registers.
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 519 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
