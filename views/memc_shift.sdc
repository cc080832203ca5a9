###############################################################################
# Created by write_sdc
###############################################################################
current_design memc
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 40.0000 [get_ports {clk}]
set_clock_uncertainty -setup 0.2500 clk
set_clock_uncertainty -hold 0.0500 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name reg_clk -period 40.0000 [get_ports {reg_clk}]
set_clock_uncertainty -setup 0.2500 reg_clk
set_clock_uncertainty -hold 0.0500 reg_clk
set_propagated_clock [get_clocks {reg_clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tready}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tready}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[0]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[10]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[10]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[11]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[11]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[1]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[1]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[2]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[2]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[3]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[3]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[4]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[4]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[5]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[5]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[6]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[6]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[7]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[7]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[8]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[8]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[9]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_araddr[9]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_arvalid}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_arvalid}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[0]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[0]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[10]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[10]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[11]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[11]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[1]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[1]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[2]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[2]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[3]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[3]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[4]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[4]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[5]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[5]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[6]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[6]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[7]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[7]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[8]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[8]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[9]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awaddr[9]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awvalid}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awvalid}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_bready}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_bready}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rready}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rready}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[0]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[10]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[11]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[12]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[13]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[14]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[15]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[16]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[17]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[18]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[19]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[1]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[20]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[21]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[22]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[23]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[24]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[25]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[26]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[27]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[28]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[29]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[2]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[30]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[31]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[3]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[4]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[5]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[6]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[7]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[8]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[9]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wstrb[0]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wstrb[0]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wstrb[1]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wstrb[1]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wstrb[2]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wstrb[2]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wstrb[3]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wstrb[3]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wvalid}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wvalid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[0]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[10]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[11]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[12]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[13]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[14]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[15]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[16]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[16]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[17]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[17]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[18]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[18]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[19]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[19]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[1]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[20]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[20]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[21]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[21]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[22]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[22]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[23]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[23]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[24]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[24]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[25]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[25]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[26]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[26]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[27]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[27]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[28]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[28]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[29]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[29]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[2]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[30]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[30]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[31]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[31]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[32]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[32]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[33]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[33]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[34]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[34]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[35]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[35]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[36]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[36]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[37]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[37]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[38]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[38]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[39]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[39]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[3]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[40]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[40]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[41]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[41]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[42]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[42]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[43]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[43]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[44]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[44]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[45]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[45]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[46]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[46]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[47]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[47]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[48]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[48]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[49]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[49]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[4]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[50]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[50]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[51]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[51]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[52]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[52]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[53]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[53]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[54]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[54]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[55]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[55]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[56]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[56]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[57]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[57]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[58]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[58]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[59]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[59]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[5]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[60]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[60]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[61]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[61]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[62]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[62]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[63]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[63]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[6]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[7]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[8]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[9]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tlast}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tlast}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tuser[0]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tuser[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tuser[1]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tuser[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tuser[2]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tuser[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tuser[3]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tuser[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tvalid}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tvalid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_in[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_in[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_in[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_in[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_in[6]}]
set_input_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[7]}]
set_input_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {scan_in[7]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {irq}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {irq}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[0]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[10]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[11]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[12]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[13]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[14]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[15]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[16]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[17]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[18]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[19]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[1]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[20]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[21]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[22]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[23]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[24]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[25]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[26]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[27]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[28]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[29]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[2]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[30]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[31]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[32]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[32]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[33]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[33]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[34]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[34]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[35]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[35]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[36]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[36]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[37]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[37]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[38]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[38]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[39]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[39]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[3]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[40]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[40]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[41]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[41]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[42]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[42]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[43]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[43]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[44]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[44]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[45]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[45]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[46]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[46]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[47]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[47]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[48]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[48]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[49]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[49]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[4]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[50]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[50]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[51]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[51]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[52]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[52]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[53]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[53]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[54]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[54]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[55]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[55]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[56]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[56]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[57]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[57]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[58]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[58]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[59]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[59]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[5]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[60]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[60]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[61]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[61]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[62]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[62]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[63]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[63]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[6]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[7]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[8]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[9]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tlast}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tlast}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tuser[0]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tuser[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tuser[1]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tuser[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tuser[2]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tuser[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tuser[3]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tuser[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tvalid}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {m_axis_tvalid}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_arready}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_arready}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awready}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_awready}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_bresp[0]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_bresp[0]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_bresp[1]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_bresp[1]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_bvalid}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_bvalid}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[0]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[10]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[11]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[12]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[13]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[14]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[15]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[16]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[16]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[17]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[17]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[18]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[18]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[19]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[19]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[1]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[20]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[20]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[21]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[21]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[22]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[22]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[23]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[23]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[24]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[24]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[25]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[25]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[26]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[26]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[27]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[27]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[28]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[28]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[29]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[29]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[2]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[30]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[30]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[31]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[31]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[3]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[4]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[5]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[6]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[7]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[8]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[9]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rresp[0]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rresp[0]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rresp[1]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rresp[1]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rvalid}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_rvalid}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wready}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {s_axil_wready}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tready}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {s_axis_tready}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_out[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_out[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_out[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_out[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_out[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_out[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 10.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_comp.u_chroma_prev.index[2][1]$_SDFFCE_PP0P_/CLK}] [get_ports {scan_out[6]}]
set_output_delay 0.0000 -clock [get_clocks {reg_clk}] -min -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[7]}]
set_output_delay 10.0000 -clock [get_clocks {reg_clk}] -max -add_delay -reference_pin [get_pins {u_regs.cycles[0]$_DFFE_PN0P_/CLK}] [get_ports {scan_out[7]}]
set_max_delay -ignore_clock_latency\
    -from [get_ports {reg_rst_n}]\
    -to [list [get_ports {irq}]\
           [get_ports {m_axis_tdata[0]}]\
           [get_ports {m_axis_tdata[10]}]\
           [get_ports {m_axis_tdata[11]}]\
           [get_ports {m_axis_tdata[12]}]\
           [get_ports {m_axis_tdata[13]}]\
           [get_ports {m_axis_tdata[14]}]\
           [get_ports {m_axis_tdata[15]}]\
           [get_ports {m_axis_tdata[16]}]\
           [get_ports {m_axis_tdata[17]}]\
           [get_ports {m_axis_tdata[18]}]\
           [get_ports {m_axis_tdata[19]}]\
           [get_ports {m_axis_tdata[1]}]\
           [get_ports {m_axis_tdata[20]}]\
           [get_ports {m_axis_tdata[21]}]\
           [get_ports {m_axis_tdata[22]}]\
           [get_ports {m_axis_tdata[23]}]\
           [get_ports {m_axis_tdata[24]}]\
           [get_ports {m_axis_tdata[25]}]\
           [get_ports {m_axis_tdata[26]}]\
           [get_ports {m_axis_tdata[27]}]\
           [get_ports {m_axis_tdata[28]}]\
           [get_ports {m_axis_tdata[29]}]\
           [get_ports {m_axis_tdata[2]}]\
           [get_ports {m_axis_tdata[30]}]\
           [get_ports {m_axis_tdata[31]}]\
           [get_ports {m_axis_tdata[32]}]\
           [get_ports {m_axis_tdata[33]}]\
           [get_ports {m_axis_tdata[34]}]\
           [get_ports {m_axis_tdata[35]}]\
           [get_ports {m_axis_tdata[36]}]\
           [get_ports {m_axis_tdata[37]}]\
           [get_ports {m_axis_tdata[38]}]\
           [get_ports {m_axis_tdata[39]}]\
           [get_ports {m_axis_tdata[3]}]\
           [get_ports {m_axis_tdata[40]}]\
           [get_ports {m_axis_tdata[41]}]\
           [get_ports {m_axis_tdata[42]}]\
           [get_ports {m_axis_tdata[43]}]\
           [get_ports {m_axis_tdata[44]}]\
           [get_ports {m_axis_tdata[45]}]\
           [get_ports {m_axis_tdata[46]}]\
           [get_ports {m_axis_tdata[47]}]\
           [get_ports {m_axis_tdata[48]}]\
           [get_ports {m_axis_tdata[49]}]\
           [get_ports {m_axis_tdata[4]}]\
           [get_ports {m_axis_tdata[50]}]\
           [get_ports {m_axis_tdata[51]}]\
           [get_ports {m_axis_tdata[52]}]\
           [get_ports {m_axis_tdata[53]}]\
           [get_ports {m_axis_tdata[54]}]\
           [get_ports {m_axis_tdata[55]}]\
           [get_ports {m_axis_tdata[56]}]\
           [get_ports {m_axis_tdata[57]}]\
           [get_ports {m_axis_tdata[58]}]\
           [get_ports {m_axis_tdata[59]}]\
           [get_ports {m_axis_tdata[5]}]\
           [get_ports {m_axis_tdata[60]}]\
           [get_ports {m_axis_tdata[61]}]\
           [get_ports {m_axis_tdata[62]}]\
           [get_ports {m_axis_tdata[63]}]\
           [get_ports {m_axis_tdata[6]}]\
           [get_ports {m_axis_tdata[7]}]\
           [get_ports {m_axis_tdata[8]}]\
           [get_ports {m_axis_tdata[9]}]\
           [get_ports {m_axis_tlast}]\
           [get_ports {m_axis_tuser[0]}]\
           [get_ports {m_axis_tuser[1]}]\
           [get_ports {m_axis_tuser[2]}]\
           [get_ports {m_axis_tuser[3]}]\
           [get_ports {m_axis_tvalid}]\
           [get_ports {s_axil_arready}]\
           [get_ports {s_axil_awready}]\
           [get_ports {s_axil_bresp[0]}]\
           [get_ports {s_axil_bresp[1]}]\
           [get_ports {s_axil_bvalid}]\
           [get_ports {s_axil_rdata[0]}]\
           [get_ports {s_axil_rdata[10]}]\
           [get_ports {s_axil_rdata[11]}]\
           [get_ports {s_axil_rdata[12]}]\
           [get_ports {s_axil_rdata[13]}]\
           [get_ports {s_axil_rdata[14]}]\
           [get_ports {s_axil_rdata[15]}]\
           [get_ports {s_axil_rdata[16]}]\
           [get_ports {s_axil_rdata[17]}]\
           [get_ports {s_axil_rdata[18]}]\
           [get_ports {s_axil_rdata[19]}]\
           [get_ports {s_axil_rdata[1]}]\
           [get_ports {s_axil_rdata[20]}]\
           [get_ports {s_axil_rdata[21]}]\
           [get_ports {s_axil_rdata[22]}]\
           [get_ports {s_axil_rdata[23]}]\
           [get_ports {s_axil_rdata[24]}]\
           [get_ports {s_axil_rdata[25]}]\
           [get_ports {s_axil_rdata[26]}]\
           [get_ports {s_axil_rdata[27]}]\
           [get_ports {s_axil_rdata[28]}]\
           [get_ports {s_axil_rdata[29]}]\
           [get_ports {s_axil_rdata[2]}]\
           [get_ports {s_axil_rdata[30]}]\
           [get_ports {s_axil_rdata[31]}]\
           [get_ports {s_axil_rdata[3]}]\
           [get_ports {s_axil_rdata[4]}]\
           [get_ports {s_axil_rdata[5]}]\
           [get_ports {s_axil_rdata[6]}]\
           [get_ports {s_axil_rdata[7]}]\
           [get_ports {s_axil_rdata[8]}]\
           [get_ports {s_axil_rdata[9]}]\
           [get_ports {s_axil_rresp[0]}]\
           [get_ports {s_axil_rresp[1]}]\
           [get_ports {s_axil_rvalid}]\
           [get_ports {s_axil_wready}]\
           [get_ports {s_axis_tready}]\
           [get_ports {scan_out[0]}]\
           [get_ports {scan_out[1]}]\
           [get_ports {scan_out[2]}]\
           [get_ports {scan_out[3]}]\
           [get_ports {scan_out[4]}]\
           [get_ports {scan_out[5]}]\
           [get_ports {scan_out[6]}]\
           [get_ports {scan_out[7]}]] 30.0000
set_max_delay -ignore_clock_latency\
    -from [get_ports {rst_n}]\
    -to [list [get_ports {irq}]\
           [get_ports {m_axis_tdata[0]}]\
           [get_ports {m_axis_tdata[10]}]\
           [get_ports {m_axis_tdata[11]}]\
           [get_ports {m_axis_tdata[12]}]\
           [get_ports {m_axis_tdata[13]}]\
           [get_ports {m_axis_tdata[14]}]\
           [get_ports {m_axis_tdata[15]}]\
           [get_ports {m_axis_tdata[16]}]\
           [get_ports {m_axis_tdata[17]}]\
           [get_ports {m_axis_tdata[18]}]\
           [get_ports {m_axis_tdata[19]}]\
           [get_ports {m_axis_tdata[1]}]\
           [get_ports {m_axis_tdata[20]}]\
           [get_ports {m_axis_tdata[21]}]\
           [get_ports {m_axis_tdata[22]}]\
           [get_ports {m_axis_tdata[23]}]\
           [get_ports {m_axis_tdata[24]}]\
           [get_ports {m_axis_tdata[25]}]\
           [get_ports {m_axis_tdata[26]}]\
           [get_ports {m_axis_tdata[27]}]\
           [get_ports {m_axis_tdata[28]}]\
           [get_ports {m_axis_tdata[29]}]\
           [get_ports {m_axis_tdata[2]}]\
           [get_ports {m_axis_tdata[30]}]\
           [get_ports {m_axis_tdata[31]}]\
           [get_ports {m_axis_tdata[32]}]\
           [get_ports {m_axis_tdata[33]}]\
           [get_ports {m_axis_tdata[34]}]\
           [get_ports {m_axis_tdata[35]}]\
           [get_ports {m_axis_tdata[36]}]\
           [get_ports {m_axis_tdata[37]}]\
           [get_ports {m_axis_tdata[38]}]\
           [get_ports {m_axis_tdata[39]}]\
           [get_ports {m_axis_tdata[3]}]\
           [get_ports {m_axis_tdata[40]}]\
           [get_ports {m_axis_tdata[41]}]\
           [get_ports {m_axis_tdata[42]}]\
           [get_ports {m_axis_tdata[43]}]\
           [get_ports {m_axis_tdata[44]}]\
           [get_ports {m_axis_tdata[45]}]\
           [get_ports {m_axis_tdata[46]}]\
           [get_ports {m_axis_tdata[47]}]\
           [get_ports {m_axis_tdata[48]}]\
           [get_ports {m_axis_tdata[49]}]\
           [get_ports {m_axis_tdata[4]}]\
           [get_ports {m_axis_tdata[50]}]\
           [get_ports {m_axis_tdata[51]}]\
           [get_ports {m_axis_tdata[52]}]\
           [get_ports {m_axis_tdata[53]}]\
           [get_ports {m_axis_tdata[54]}]\
           [get_ports {m_axis_tdata[55]}]\
           [get_ports {m_axis_tdata[56]}]\
           [get_ports {m_axis_tdata[57]}]\
           [get_ports {m_axis_tdata[58]}]\
           [get_ports {m_axis_tdata[59]}]\
           [get_ports {m_axis_tdata[5]}]\
           [get_ports {m_axis_tdata[60]}]\
           [get_ports {m_axis_tdata[61]}]\
           [get_ports {m_axis_tdata[62]}]\
           [get_ports {m_axis_tdata[63]}]\
           [get_ports {m_axis_tdata[6]}]\
           [get_ports {m_axis_tdata[7]}]\
           [get_ports {m_axis_tdata[8]}]\
           [get_ports {m_axis_tdata[9]}]\
           [get_ports {m_axis_tlast}]\
           [get_ports {m_axis_tuser[0]}]\
           [get_ports {m_axis_tuser[1]}]\
           [get_ports {m_axis_tuser[2]}]\
           [get_ports {m_axis_tuser[3]}]\
           [get_ports {m_axis_tvalid}]\
           [get_ports {s_axil_arready}]\
           [get_ports {s_axil_awready}]\
           [get_ports {s_axil_bresp[0]}]\
           [get_ports {s_axil_bresp[1]}]\
           [get_ports {s_axil_bvalid}]\
           [get_ports {s_axil_rdata[0]}]\
           [get_ports {s_axil_rdata[10]}]\
           [get_ports {s_axil_rdata[11]}]\
           [get_ports {s_axil_rdata[12]}]\
           [get_ports {s_axil_rdata[13]}]\
           [get_ports {s_axil_rdata[14]}]\
           [get_ports {s_axil_rdata[15]}]\
           [get_ports {s_axil_rdata[16]}]\
           [get_ports {s_axil_rdata[17]}]\
           [get_ports {s_axil_rdata[18]}]\
           [get_ports {s_axil_rdata[19]}]\
           [get_ports {s_axil_rdata[1]}]\
           [get_ports {s_axil_rdata[20]}]\
           [get_ports {s_axil_rdata[21]}]\
           [get_ports {s_axil_rdata[22]}]\
           [get_ports {s_axil_rdata[23]}]\
           [get_ports {s_axil_rdata[24]}]\
           [get_ports {s_axil_rdata[25]}]\
           [get_ports {s_axil_rdata[26]}]\
           [get_ports {s_axil_rdata[27]}]\
           [get_ports {s_axil_rdata[28]}]\
           [get_ports {s_axil_rdata[29]}]\
           [get_ports {s_axil_rdata[2]}]\
           [get_ports {s_axil_rdata[30]}]\
           [get_ports {s_axil_rdata[31]}]\
           [get_ports {s_axil_rdata[3]}]\
           [get_ports {s_axil_rdata[4]}]\
           [get_ports {s_axil_rdata[5]}]\
           [get_ports {s_axil_rdata[6]}]\
           [get_ports {s_axil_rdata[7]}]\
           [get_ports {s_axil_rdata[8]}]\
           [get_ports {s_axil_rdata[9]}]\
           [get_ports {s_axil_rresp[0]}]\
           [get_ports {s_axil_rresp[1]}]\
           [get_ports {s_axil_rvalid}]\
           [get_ports {s_axil_wready}]\
           [get_ports {s_axis_tready}]\
           [get_ports {scan_out[0]}]\
           [get_ports {scan_out[1]}]\
           [get_ports {scan_out[2]}]\
           [get_ports {scan_out[3]}]\
           [get_ports {scan_out[4]}]\
           [get_ports {scan_out[5]}]\
           [get_ports {scan_out[6]}]\
           [get_ports {scan_out[7]}]] 30.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {reg_rst_n}]\
           [get_ports {rst_n}]] 10.0000
set_false_path -hold\
    -from [list [get_ports {reg_rst_n}]\
           [get_ports {rst_n}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0100 [get_ports {irq}]
set_load -pin_load 0.0100 [get_ports {m_axis_tlast}]
set_load -pin_load 0.0100 [get_ports {m_axis_tvalid}]
set_load -pin_load 0.0100 [get_ports {s_axil_arready}]
set_load -pin_load 0.0100 [get_ports {s_axil_awready}]
set_load -pin_load 0.0100 [get_ports {s_axil_bvalid}]
set_load -pin_load 0.0100 [get_ports {s_axil_rvalid}]
set_load -pin_load 0.0100 [get_ports {s_axil_wready}]
set_load -pin_load 0.0100 [get_ports {s_axis_tready}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[63]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[62]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[61]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[60]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[59]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[58]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[57]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[56]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[55]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[54]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[53]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[52]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[51]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[50]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[49]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[48]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[47]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[46]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[45]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[44]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[43]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[42]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[41]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[40]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[39]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[38]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[37]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[36]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[35]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[34]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[33]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[32]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[31]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[30]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[29]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[28]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[27]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[26]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[25]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[24]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[23]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[22]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[21]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[20]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[19]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[18]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[17]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[16]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[15]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[14]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[13]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[12]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[11]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[10]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[9]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[8]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[7]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[6]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[5]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[4]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[3]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[2]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[1]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tdata[0]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tuser[3]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tuser[2]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tuser[1]}]
set_load -pin_load 0.0100 [get_ports {m_axis_tuser[0]}]
set_load -pin_load 0.0100 [get_ports {s_axil_bresp[1]}]
set_load -pin_load 0.0100 [get_ports {s_axil_bresp[0]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[31]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[30]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[29]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[28]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[27]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[26]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[25]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[24]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[23]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[22]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[21]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[20]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[19]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[18]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[17]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[16]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[15]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[14]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[13]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[12]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[11]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[10]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[9]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[8]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[7]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[6]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[5]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[4]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[3]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[2]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[1]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rdata[0]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rresp[1]}]
set_load -pin_load 0.0100 [get_ports {s_axil_rresp[0]}]
set_load -pin_load 0.0100 [get_ports {scan_out[7]}]
set_load -pin_load 0.0100 [get_ports {scan_out[6]}]
set_load -pin_load 0.0100 [get_ports {scan_out[5]}]
set_load -pin_load 0.0100 [get_ports {scan_out[4]}]
set_load -pin_load 0.0100 [get_ports {scan_out[3]}]
set_load -pin_load 0.0100 [get_ports {scan_out[2]}]
set_load -pin_load 0.0100 [get_ports {scan_out[1]}]
set_load -pin_load 0.0100 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {m_axis_tready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {reg_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_arvalid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awvalid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_bready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_rready}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wvalid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tlast}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tvalid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_araddr[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_awaddr[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[31]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[30]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[29]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[28]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[27]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[26]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[25]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[24]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wdata[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wstrb[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wstrb[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wstrb[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axil_wstrb[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[63]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[62]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[61]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[60]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[59]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[58]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[57]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[56]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[55]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[54]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[53]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[52]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[51]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[50]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[49]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[48]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[47]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[46]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[45]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[44]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[43]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[42]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[41]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[40]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[39]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[38]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[37]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[36]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[35]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[34]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[33]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[32]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[31]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[30]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[29]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[28]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[27]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[26]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[25]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[24]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[23]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[22]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[21]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[20]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[19]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[18]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[17]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[16]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[15]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[14]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[13]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[12]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tuser[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tuser[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tuser[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tuser[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 1 [get_ports {scan_en}]
set_case_analysis 1 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
