// Record register: the rec_* outputs, loaded by each push
module acq_record_queue
  import acq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               push,
  input  logic [4:0]         push_slot,
  input  logic [4:0]         push_search,
  input  logic [1:0]         push_tag,
  input  logic [NC_W-1:0]    push_peak,
  input  logic [PHASE_W-1:0] push_phase,
  input  logic [NC_W-1:0]    push_noise,
  input  logic [1:0]         push_flags,

  output logic               rec_valid,
  input  logic               rec_ready,
  output logic [4:0]         rec_slot,
  output logic [4:0]         rec_search,
  output logic [1:0]         rec_tag,
  output logic [NC_W-1:0]    rec_peak,
  output logic [PHASE_W-1:0] rec_phase,
  output logic [NC_W-1:0]    rec_noise,
  output logic [1:0]         rec_flags
);

  logic head_free;
  logic record_clk;

  assign head_free = ~rec_valid | rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= ~head_free | push;
    end
  end

  // head
  acq_clock_gate u_gate (
    .clk         (clk),
    .enable      (push | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_slot   <= push_slot;
    rec_search <= push_search;
    rec_tag    <= push_tag;
    rec_peak   <= push_peak;
    rec_phase  <= push_phase;
    rec_noise  <= push_noise;
    rec_flags  <= push_flags;
  end

  // The top serves every bank at least once in 8 cycles and the bank finishes
  // at most one record in a 24-cycle slot, so a push never meets a record that
  // still waits and one entry is enough. The assertion stops any simulation in
  // which one does, from the bank's first reset on: before it the queue holds
  // whatever it powered up with, and in the top's gate-level runs the banks'
  // reset registers power up high for the first cycles. reset_seen serves the
  // assertion alone, and synthesis drops it.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) push |-> head_free)
    else $error("acq_record_queue: record pushed while the head waits");

endmodule
