// Drain register: takes every lane's segment sums at the switch and hands
// them to the coherent stage one group of eight lanes at a time
module acq_drain
  import acq_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,
  input  logic                              load,
  input  logic                              advance,
  input  logic [GROUPS-1:0][7:0][SEG_W-1:0] lane_sum_i,
  input  logic [GROUPS-1:0][7:0][SEG_W-1:0] lane_sum_q,
  output logic [7:0][SEG_W-1:0]             head_i,
  output logic [7:0][SEG_W-1:0]             head_q
);

  logic drain_clk;
  logic [GROUPS-1:0][7:0][SEG_W-1:0] drain_i;
  logic [GROUPS-1:0][7:0][SEG_W-1:0] drain_q;

  acq_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | advance | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (drain_clk)
  );

  // group 0 is at the head, and each advance moves the others one place down
  always_ff @(posedge drain_clk) begin
    if (load) begin
      drain_i <= lane_sum_i;
      drain_q <= lane_sum_q;
    end else begin
      drain_i <= {drain_i[GROUPS-1], drain_i[GROUPS-1:1]};
      drain_q <= {drain_q[GROUPS-1], drain_q[GROUPS-1:1]};
    end
  end

  assign head_i = drain_i[0];
  assign head_q = drain_q[0];

endmodule
