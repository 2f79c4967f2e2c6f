# CORE CLOCK
# The 1.6 GHz grade: 625 ps, setup uncertainty 3% of the period. This is the
# one place that sets the grade's period: the layout flow (through flow.sdc),
# sign-off and the hand-off constraints read it from here. Every other line
# of this file is that of the 1.45 GHz product's func.sdc (make sdc-check).
set clk_period 625.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 18.75 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB CLOCK
set pclk_period 5000
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST MODE
# Functional mode holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode takes the resets from their synchronisers.
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# PIXEL STREAMS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set stream_inputs [get_ports {fr_valid fr_left[*] fr_right[*] fr_sos fr_stripe[*] hr_valid hr_left[*] hr_right[*] hr_sos hr_stripe[*]}]
set_input_delay {*}$outside -max 280 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 280 [get_ports {fr_ready hr_ready}]
set_output_delay {*}$outside -min 0 [get_ports {fr_ready hr_ready}]

# OUTPUT STREAM
set_output_delay {*}$outside -max 310 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data[*]}]
set_input_delay {*}$outside -max 310 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# SCAN PORTS
# Chains 0 to 14 shift on clk and chain 15 on pclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$outside -max 280 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 280 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 280 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 280 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# ASYNCHRONOUS RESETS
# rst_n and presetn only clear their reset synchronisers, so the path is bounded
# to one core period from the pin instead of being timed against a clock.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]
# Assertion is asynchronous and release passes two synchroniser stages.
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB CROSSING
# Only the bridge request with its held address and write data, the
# acknowledge with its held read data and error, and the core state cross.
# Each is bounded to one core period so that held data settles before the
# synchronised request or acknowledge can sample it.
# Synthesis names these registers through the hierarchy (u_regs/ack) and the
# layout by flat names (u_regs.ack), so both forms are given.
set bridge_to_core [get_pins -quiet {u_apb_bridge.req*/CLK u_apb_bridge/req*/CLK}]
set core_to_bridge [get_pins -quiet {u_regs.ack*/CLK u_regs/ack*/CLK u_regs.core_active*/CLK u_regs/core_active*/CLK}]
set_max_delay -ignore_clock_latency $clk_period -from $bridge_to_core -to [get_clocks clk]
# Same crossing, other direction.
set_max_delay -ignore_clock_latency $clk_period -from $core_to_bridge -to [get_clocks pclk]
# Hold between unrelated clocks has no meaning on these paths.
set_false_path -hold -from $bridge_to_core -to [get_clocks clk]
# Same crossing, other direction.
set_false_path -hold -from $core_to_bridge -to [get_clocks pclk]
