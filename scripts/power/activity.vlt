`verilator_config
tracing_off -file "*sg13g2_stdcell.v"
tracing_off -file "*sg13g2_udp.v"
tracing_off -file "*RM_IHPSG13_1P_*.v"
tracing_off -file "*activity_window.sv"
tracing_off -file "*nonblocking_dff_r.v"
