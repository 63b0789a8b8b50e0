create_clock -name core_clk -period 1111 [get_ports core_clk]
set_input_delay 500 -clock core_clk [get_ports cxl0_req_valid]
set_output_delay 720 -clock core_clk [get_ports mem0_req_ready]
set_load 10 [all_outputs]
