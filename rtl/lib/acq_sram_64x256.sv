// 64 x 256 single-port SRAM with its clock gated by the chip enable
module acq_sram_64x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic memory_clk;

  // The macro draws its clock power on every edge, so it sees only the edges
  // of its own accesses. The gate has no reset term, because the chip enable
  // is low throughout a reset and the macro holds no state that reset clears.
  acq_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (memory_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (memory_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
