// Coherent accumulate. When the drain holds a slot, a sequencer reads the
// slot's words in blocks of four groups and writes each group back four cycles
// later, so the single port takes one access a cycle and 80 lanes take 22 cycles.
// Each segment sum is shifted with rounding half to even and added to the old
// sum with 16-bit saturation, or written alone on an interval's first segment.
// On the interval's last segment the new sums go on to the noncoherent stage.
module acq_coherent
  import acq_pkg::*;
#(
  localparam int GROUP_W = $clog2(GROUPS)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // slot control, taken at start
  input  logic                     start,
  input  logic [4:0]               slot,
  input  logic [7:0]               word_base,
  input  logic                     coherent_first,
  input  logic                     coherent_last,
  input  logic [2:0]               coherent_shift,

  // drain
  input  logic [7:0][SEG_W-1:0]    drain_i,
  input  logic [7:0][SEG_W-1:0]    drain_q,
  output logic                     drain_advance,

  // coherent I and Q macros, one address for both
  output logic                     memory_enable,
  output logic                     memory_write,
  output logic [7:0]               memory_address,
  output logic [7:0][COH_W-1:0]    memory_write_i,
  output logic [7:0][COH_W-1:0]    memory_write_q,
  input  logic [7:0][COH_W-1:0]    memory_read_i,
  input  logic [7:0][COH_W-1:0]    memory_read_q,

  // saturation
  output logic                     clip,
  output logic [4:0]               clip_slot,

  // new sums to the noncoherent stage, in memory_write_i and memory_write_q
  output logic                     dump_start,
  output logic                     dump_valid,
  output logic [GROUP_W-1:0]       dump_group
);

  logic [4:0] slot_number;
  logic [7:0] slot_base;
  logic first_segment;
  logic last_segment;
  logic [2:0] shift;

  logic active;
  logic [4:0] step;
  logic issue;
  logic [GROUP_W-1:0] issue_group;

  logic read_valid;
  logic memory_valid;
  logic round_valid;
  logic sum_valid;
  logic [GROUP_W-1:0] read_group;
  logic [GROUP_W-1:0] memory_group;
  logic [GROUP_W-1:0] round_group;
  logic [GROUP_W-1:0] sum_group;

  logic control_clk;
  logic round_clk;
  logic sum_clk;
  logic write_clk;

  logic [7:0][SEG_W-1:0] rounded_i;
  logic [7:0][SEG_W-1:0] rounded_q;
  logic [7:0] round_up_i;
  logic [7:0] round_up_q;

  logic [7:0][COH_W-1:0] old_i;
  logic [7:0][COH_W-1:0] old_q;
  logic [7:0][SEG_W-1:0] quotient_i;
  logic [7:0][SEG_W-1:0] quotient_q;
  logic [7:0] increment_i;
  logic [7:0] increment_q;
  logic [7:0][COH_W:0] total_i;
  logic [7:0][COH_W:0] total_q;
  logic [15:0] overflow;

  // slot control
  acq_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (start | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    slot_number <= slot;
    slot_base <= word_base;
    first_segment <= coherent_first;
    last_segment <= coherent_last;
    shift <= coherent_shift;
  end

  // read sequencer: steps 0-3, 8-11 and 16-17 read groups 0-3, 4-7 and 8-9
  assign issue = active & ~step[2];
  assign issue_group = GROUP_W'({step[4:3], step[1:0]});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (issue && issue_group == GROUP_W'(GROUPS - 1)) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step <= '0;
    end else if (active) begin
      step <= step + 5'd1;
    end
  end

  // stage tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      memory_valid <= 1'b0;
      round_valid <= 1'b0;
      sum_valid <= 1'b0;
      dump_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      memory_valid <= read_valid;
      round_valid <= memory_valid;
      sum_valid <= round_valid;
      dump_valid <= sum_valid & last_segment;
    end
  end

  always_ff @(posedge clk) begin
    read_group <= issue_group;
    memory_group <= read_group;
    round_group <= memory_group;
    sum_group <= round_group;
    dump_group <= sum_group;
  end

  assign dump_start = sum_valid & last_segment & (sum_group == '0);

  // Reads and write-backs never meet: a write comes four cycles after its
  // read, and the sequencer never reads in those cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= issue | sum_valid;
      memory_write <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    memory_address <= slot_base + 8'(sum_valid ? sum_group : issue_group);
  end

  // read data and rounded segment sums
  for (genvar lane = 0; lane < 8; lane++) begin : g_round
    acq_round_shift #(
      .WIDTH   (SEG_W),
      .SHIFT_W (3),
      .SIGNED  (1'b1)
    ) u_round_i (
      .value     (drain_i[lane]),
      .shift     (shift),
      .quotient  (rounded_i[lane]),
      .increment (round_up_i[lane])
    );

    acq_round_shift #(
      .WIDTH   (SEG_W),
      .SHIFT_W (3),
      .SIGNED  (1'b1)
    ) u_round_q (
      .value     (drain_q[lane]),
      .shift     (shift),
      .quotient  (rounded_q[lane]),
      .increment (round_up_q[lane])
    );
  end

  assign drain_advance = memory_valid;

  acq_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (memory_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    old_i <= memory_read_i;
    old_q <= memory_read_q;
    quotient_i <= rounded_i;
    quotient_q <= rounded_q;
    increment_i <= round_up_i;
    increment_q <= round_up_q;
  end

  // add
  acq_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (round_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      total_i[lane] <= (first_segment ? '0 : (COH_W+1)'($signed(old_i[lane])))
                       + (COH_W+1)'($signed(quotient_i[lane]))
                       + (COH_W+1)'(increment_i[lane]);
      total_q[lane] <= (first_segment ? '0 : (COH_W+1)'($signed(old_q[lane])))
                       + (COH_W+1)'($signed(quotient_q[lane]))
                       + (COH_W+1)'(increment_q[lane]);
    end
  end

  // saturate into the write data
  for (genvar lane = 0; lane < 8; lane++) begin : g_overflow
    assign overflow[lane] = total_i[lane][COH_W] ^ total_i[lane][COH_W-1];
    assign overflow[8+lane] = total_q[lane][COH_W] ^ total_q[lane][COH_W-1];
  end

  assign clip = sum_valid & (|overflow);
  assign clip_slot = slot_number;

  acq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (sum_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      memory_write_i[lane] <= overflow[lane]
          ? {total_i[lane][COH_W], {(COH_W-1){~total_i[lane][COH_W]}}}
          : total_i[lane][COH_W-1:0];
      memory_write_q[lane] <= overflow[8+lane]
          ? {total_q[lane][COH_W], {(COH_W-1){~total_q[lane][COH_W]}}}
          : total_q[lane][COH_W-1:0];
    end
  end

endmodule
