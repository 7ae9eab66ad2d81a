// Behavioural code in a netlist, which the gating measure refuses
module unparsed(core_clk, data, result);
  input core_clk;
  input data;
  output result;

  DFFHQNx1_ASAP7_75t_L \u_unit.flag$_DFF_P_  (.CLK(core_clk), .D(data), .QN(result));
  always @(posedge core_clk) $display("%b", data);
endmodule
