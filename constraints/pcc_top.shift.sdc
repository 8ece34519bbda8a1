# CLOCKS
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name axil_clk -period $shift_period [get_ports axil_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift mode keeps scan_en high.
set_case_analysis 1 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]
set port_budget [expr {0.3 * $shift_period}]

# CLK PORTS
# Chains 0 to 6 hold clk flops and chain 7 the axil_clk flops.
set clk_inputs [get_ports {rst_n s_axis_pilot_tdata[*] s_axis_pilot_tvalid s_axis_pilot_tlast res_ready
                           dl0_in[*] dl1_in[*] scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                           scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {s_axis_pilot_tready res_data[*] res_valid dl0_out[*] dl1_out[*] scan_out[0]
                            scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_outside -max $port_budget $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max $port_budget $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# REGISTER SLAVE
set axil_inputs [get_ports {s_axil_aresetn s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
                            s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready
                            scan_in[7]}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                             s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid scan_out[7]}]
set_input_delay {*}$axil_outside -max $port_budget $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max $port_budget $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs
