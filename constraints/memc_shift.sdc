create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# shift: every flop takes its scan input, clock gates are open and the flops' resets come straight from the ports
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/memc_common.sdc

# clk: pixel ports
set outside [at_mean_arrival clk]
set clk_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser[*] m_axis_tready}]
set clk_out [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}$outside -max 10.0 $clk_in
set_input_delay {*}$outside -min 0.0 $clk_in
set_output_delay {*}$outside -max 10.0 $clk_out
set_output_delay {*}$outside -min 0.0 $clk_out

# clk: scan chains 0 to 6
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# clk: reset
# in test mode rst_n drives every clk flop's reset pin directly, so bound that tree instead of giving the port a budget
set_max_delay -ignore_clock_latency 10.0 -from [get_ports rst_n]
# the bypassed reset also reaches s_axis_tready, whose output budget of 10 ns is subtracted from this bound, so the port-to-port path gets the 30 ns that the 40 ns period leaves after the input's 10 ns
set_max_delay -ignore_clock_latency 30.0 -from [get_ports rst_n] -to [all_outputs]
# the tester holds rst_n steady around each shift edge, so it has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# reg_clk: register port
set outside [at_mean_arrival reg_clk]
set register_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set register_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$outside -max 10.0 $register_in
set_input_delay {*}$outside -min 0.0 $register_in
set_output_delay {*}$outside -max 10.0 $register_out
set_output_delay {*}$outside -min 0.0 $register_out

# reg_clk: scan chain 7
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# reg_clk: reset
# in test mode reg_rst_n drives every reg_clk flop's reset pin directly, so bound that tree instead of giving the port a budget
set_max_delay -ignore_clock_latency 10.0 -from [get_ports reg_rst_n]
# the bypassed reset also reaches the register port's ready outputs, which get the same port-to-port bound as rst_n
set_max_delay -ignore_clock_latency 30.0 -from [get_ports reg_rst_n] -to [all_outputs]
# the tester holds reg_rst_n steady around each shift edge, so it has no hold requirement
set_false_path -hold -from [get_ports reg_rst_n]
