// Carrier wipe-off: (I + jQ)(cos - j sin), one registered stage
module acq_wipeoff
  import acq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       enable,
  input  logic signed [SAMPLE_W-1:0] sample_i,
  input  logic signed [SAMPLE_W-1:0] sample_q,
  input  logic signed [3:0]          cosine,
  input  logic signed [3:0]          sine,
  output logic signed [WIPE_W-1:0]   lane_wi,
  output logic signed [WIPE_W-1:0]   lane_wq
);

  logic signed [WIPE_W-1:0] wide_i;
  logic signed [WIPE_W-1:0] wide_q;
  logic signed [WIPE_W-1:0] wide_cosine;
  logic signed [WIPE_W-1:0] wide_sine;

  assign wide_i      = WIPE_W'(sample_i);
  assign wide_q      = WIPE_W'(sample_q);
  assign wide_cosine = WIPE_W'(cosine);
  assign wide_sine   = WIPE_W'(sine);

  logic wipe_clk;

  acq_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (wipe_clk)
  );

  always_ff @(posedge wipe_clk) begin
    lane_wi <= wide_i * wide_cosine + wide_q * wide_sine;
    lane_wq <= wide_q * wide_cosine - wide_i * wide_sine;
  end

endmodule
