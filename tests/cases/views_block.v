module foggia_brg (core_clk, cxl0_req_valid, mem0_req_valid);
  input core_clk;
  input cxl0_req_valid;
  output mem0_req_valid;
  wire request;
  wire held;
  BUFx2_ASAP7_75t_L input_buffer (.A(cxl0_req_valid), .Y(request));
  DFFHQNx1_ASAP7_75t_L held_reg (.CLK(core_clk), .D(request), .QN(held));
  BUFx2_ASAP7_75t_L output_buffer (.A(held), .Y(mem0_req_valid));
endmodule
