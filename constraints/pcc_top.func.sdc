# CLOCKS
set clk_period 941.176
set axil_period 1882.352
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axil_clk -period $axil_period -waveform [list 0 $clk_period] [get_ports axil_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode keeps scan_en low.
set_case_analysis 0 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# PILOT STREAM
set pilot_inputs [get_ports {s_axis_pilot_tdata[*] s_axis_pilot_tvalid s_axis_pilot_tlast}]
set_input_delay {*}$clk_outside -max 470 $pilot_inputs
set_input_delay {*}$clk_outside -min 0 $pilot_inputs
set_output_delay {*}$clk_outside -max 470 [get_ports s_axis_pilot_tready]
set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_pilot_tready]

# RESULTS
set_input_delay {*}$clk_outside -max 420 [get_ports res_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports res_ready]
set_output_delay {*}$clk_outside -max 420 [get_ports {res_data[*] res_valid}]
set_output_delay {*}$clk_outside -min 0 [get_ports {res_data[*] res_valid}]

# DOWNLINK BUS
set_input_delay {*}$clk_outside -max 380 [get_ports {dl0_in[*] dl1_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {dl0_in[*] dl1_in[*]}]
set_output_delay {*}$clk_outside -max 380 [get_ports {dl0_out[*] dl1_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {dl0_out[*] dl1_out[*]}]

# RESET AND SCAN
# Chains 0 to 6 hold clk flops and chain 7 the axil_clk flops.
set clk_budget [expr {0.5 * $clk_period}]
set clk_scan_inputs [get_ports {rst_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                scan_in[6]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                 scan_out[6]}]
set_input_delay {*}$clk_outside -max $clk_budget $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max $clk_budget $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set axil_budget [expr {0.5 * $axil_period}]
set_input_delay {*}$axil_outside -max $axil_budget [get_ports {scan_in[7]}]
set_input_delay {*}$axil_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axil_outside -max $axil_budget [get_ports {scan_out[7]}]
set_output_delay {*}$axil_outside -min 0 [get_ports {scan_out[7]}]
# With scan_en at 0, scan_in reaches only deselected SI pins, here and inside the slices (proved on the
# routed levels by 'make scan-inputs-check'). The slices' timing views cannot carry that case analysis
# and time scan_in into their first scan flops, so setup from scan_in is false in this mode. Hold stays.
set_false_path -setup -from [get_ports {scan_in[*]}]

# REGISTER SLAVE
set axil_inputs [get_ports {s_axil_aresetn s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                            s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                             s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$axil_outside -max 750 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 750 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs
