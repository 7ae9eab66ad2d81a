// Code NCO: fraction loop with the carry that shifts the window.
// Same structure as the carrier NCO, one stage later: the fraction register
// holds F(j+1) and the carry of sample j while the window stage has sample j,
// and holds F(24) in the cycle the window stage ends the slot.
module acq_code_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        rate_load,
  input  logic [31:0] rate_start,
  input  logic        first,
  input  logic        advance,
  input  logic [31:0] phase_start,
  output logic [31:0] phase,
  output logic        carry
);

  // rate, loaded the cycle before sample 0
  logic        rate_clk;
  logic [31:0] rate;

  acq_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (rate_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate <= rate_start;
  end

  // fraction loop
  logic        phase_clk;
  logic [31:0] current_phase;

  assign current_phase = first ? phase_start : phase;

  acq_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    {carry, phase} <= {1'b0, current_phase} + {1'b0, rate};
  end

endmodule
