// Eight correlator lanes behind their own copy of the wiped-off sample
module acq_lane_group
  import acq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     sample_valid,
  input  logic                     sample_first,
  input  logic signed [WIPE_W-1:0] sample_i,
  input  logic signed [WIPE_W-1:0] sample_q,
  input  logic [7:0]               window,
  output logic [7:0][SEG_W-1:0]    sum_i,
  output logic [7:0][SEG_W-1:0]    sum_q
);

  logic sample_clk;
  logic lane_clk;
  logic valid;
  logic [7:0] first;
  logic signed [WIPE_W-1:0] wiped_i;
  logic signed [WIPE_W-1:0] wiped_q;
  logic [7:0] negate;

  // group copy of the sample
  acq_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  // One copy of first for each lane, because it clears the lane's sum inside
  // the one-cycle loop and a single register would drive 208 loads.
  always_ff @(posedge sample_clk) begin
    first <= {8{sample_first}};
    wiped_i <= sample_i;
    wiped_q <= sample_q;
    negate <= window;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= sample_valid;
    end
  end

  // segment sums
  acq_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // A set window bit negates the sample: invert it here and add the one as
  // the carry into the sum, so the loop holds a single adder.
  always_ff @(posedge lane_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      sum_i[lane] <= (first[lane] ? '0 : sum_i[lane])
                     + (SEG_W'(wiped_i) ^ {SEG_W{negate[lane]}})
                     + SEG_W'(negate[lane]);
      sum_q[lane] <= (first[lane] ? '0 : sum_q[lane])
                     + (SEG_W'(wiped_q) ^ {SEG_W{negate[lane]}})
                     + SEG_W'(negate[lane]);
    end
  end

endmodule
