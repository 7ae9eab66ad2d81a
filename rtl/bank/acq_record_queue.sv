// Two-entry record queue whose head is the rec_* output registers
module acq_record_queue
  import acq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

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

  localparam int RECORD_W = 5 + 5 + 2 + NC_W + PHASE_W + NC_W + 2;

  logic [RECORD_W-1:0] pushed;
  logic [RECORD_W-1:0] spare;
  logic spare_valid;
  logic head_free;

  assign pushed = {push_slot, push_search, push_tag, push_peak, push_phase, push_noise, push_flags};

  // the head empties when taken, and a record moves up from the spare entry
  assign head_free = ~rec_valid | rec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      rec_valid <= ~head_free | spare_valid | push;
      spare_valid <= head_free ? spare_valid & push : spare_valid | push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && (spare_valid || push)) begin
      {rec_slot, rec_search, rec_tag, rec_peak, rec_phase, rec_noise, rec_flags} <= spare_valid ? spare : pushed;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (spare_valid || !head_free)) begin
      spare <= pushed;
    end
  end

endmodule
