# CLOCKS
create_clock -name core_clk -period 943 [get_ports core_clk]
create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The flow sets EOR_SCAN_EN_FREE, so that scan_en gets its port buffer and repair sees the shift
# paths too. Sign-off reads this file without it.
if {![info exists ::env(EOR_SCAN_EN_FREE)] || !$::env(EOR_SCAN_EN_FREE)} {
  # Scan shift is off in functional mode.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en is constant in both modes at sign-off, so its own paths stay out of the flow's repair.
  set_false_path -from [get_ports scan_en]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE PORTS
set core_outside [at_mean_arrival core_clk]
set request_ports [get_ports {req*}]
set result_ports [get_ports {res*}]
set epoch_inputs [get_ports {epoch_in_valid epoch_in_data[*] epoch_out_ready}]
set epoch_outputs [get_ports {epoch_in_ready epoch_out_valid epoch_out_data[*]}]

set_input_delay {*}$core_outside -max 400 $request_ports
set_input_delay {*}$core_outside -min 0 $request_ports
set_output_delay {*}$core_outside -max 470 $result_ports
set_output_delay {*}$core_outside -min 0 $result_ports
set_input_delay {*}$core_outside -max 520 $epoch_inputs
set_input_delay {*}$core_outside -min 0 $epoch_inputs
set_output_delay {*}$core_outside -max 520 $epoch_outputs
set_output_delay {*}$core_outside -min 0 $epoch_outputs

# APB PORTS
set apb_outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay {*}$apb_outside -max 2000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# RESETS
# Both resets are asserted asynchronously and enter two-stage synchronizers on their own clock.
# The wire to the first stage is bounded by one period of that clock, so the release is sampled
# by a known edge. Hold is not checked because the source has no clock.
set_max_delay -ignore_clock_latency 943 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# CLOCK CROSSINGS
# core_clk and apb_pclk are asynchronous. Every crossing ends on a synchronizer or on data that a
# synchronized handshake holds stable. Each path is bounded by one core period, so the first stage
# has a defined settle time and held data arrives before the handshake that qualifies it.
# Hold between the two clocks has no meaning.
set_max_delay -ignore_clock_latency 943 -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]

# SCAN PORTS
# The scan ports are static in this mode, but the chains still reach them, so they keep the shift
# mode's rule of 40% of the cycle outside. Chain 16 is the APB chain.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

set_input_delay {*}$core_outside -max 377 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 377 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 2000 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_outside -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[16]}]

# FLOW ONLY
# Each core scan input runs to its chain's head register beside the slice's scan_in pin. Before
# routing, the estimated wires read these inputs' hold at FF up to 22 ps looser than the extracted
# ones (rebuild-13), mostly from a longer estimate of the port wire and a head register clock
# estimated 4.5 ps early. The flow repairs them to a minimum 20 ps below sign-off's, and the
# 10 ps hold margin covers the rest. Routed, the two agree within 2.3 ps.
if {[info exists ::env(EOR_SCAN_EN_FREE)] && $::env(EOR_SCAN_EN_FREE)} {
  set_input_delay {*}$core_outside -min -20 $core_scan_inputs
}
