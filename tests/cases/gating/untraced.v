// A flop clocked through logic, which the gating measure cannot trace
module untraced(core_clk, enable, data, result);
  input core_clk;
  input enable;
  input data;
  output result;
  wire anded_clk;

  AND2x2_ASAP7_75t_L clock_and (.A(core_clk), .B(enable), .Y(anded_clk));
  DFFHQNx1_ASAP7_75t_L \u_unit.flag$_DFF_P_  (.CLK(anded_clk), .D(data), .QN(result));
endmodule
