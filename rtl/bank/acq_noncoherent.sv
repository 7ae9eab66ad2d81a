// Noncoherent sums. On the last segment of a coherent interval, each group of
// new coherent sums is taken into operand registers, squared over two stages,
// shifted with rounding half to even and added to the noncoherent sums of
// macros A (lanes 0-3 of the group) and B (lanes 4-7), saturating at 2^32-1.
// The first interval of a dwell writes without adding. The groups arrive in the
// coherent stage's pattern, so the read-modify-write here keeps the same one
// access a cycle on each port.
module acq_noncoherent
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
  input  logic                     noncoherent_first,
  input  logic                     noncoherent_last,
  input  logic [4:0]               noncoherent_shift,

  // new coherent sums
  input  logic                     dump_valid,
  input  logic [GROUP_W-1:0]       dump_group,
  input  logic [7:0][COH_W-1:0]    dump_i,
  input  logic [7:0][COH_W-1:0]    dump_q,

  // noncoherent macros A and B, one address for both
  output logic                     memory_enable,
  output logic                     memory_write,
  output logic [7:0]               memory_address,
  output logic [3:0][NC_W-1:0]     memory_write_a,
  output logic [3:0][NC_W-1:0]     memory_write_b,
  input  logic [3:0][NC_W-1:0]     memory_read_a,
  input  logic [3:0][NC_W-1:0]     memory_read_b,

  // saturation
  output logic                     clip,
  output logic [4:0]               clip_slot,

  // new sums to the peak detector, in memory_write_a and memory_write_b
  output logic                     peak_start,
  output logic                     peak_valid,
  output logic [GROUP_W-1:0]       peak_group
);

  logic [4:0] slot_number;
  logic [7:0] slot_base;
  logic first_interval;
  logic last_interval;
  logic [4:0] shift;

  logic operand_valid;
  logic product_valid;
  logic square_valid;
  logic round_valid;
  logic sum_valid;
  logic [GROUP_W-1:0] operand_group;
  logic [GROUP_W-1:0] product_group;
  logic [GROUP_W-1:0] square_group;
  logic [GROUP_W-1:0] round_group;
  logic [GROUP_W-1:0] sum_group;

  logic control_clk;
  logic operand_clk;
  logic product_clk;
  logic square_clk;
  logic round_clk;
  logic sum_clk;
  logic write_clk;

  logic [7:0][COH_W-1:0] operand_i;
  logic [7:0][COH_W-1:0] operand_q;

  // each coherent sum c is split as 256 h + l, with h signed and l unsigned
  logic [7:0][14:0] high_square_i;
  logic [7:0][14:0] high_square_q;
  logic [7:0][15:0] low_square_i;
  logic [7:0][15:0] low_square_q;
  logic [7:0][15:0] cross_i;
  logic [7:0][15:0] cross_q;
  logic [7:0][NC_W-1:0] power;
  logic [7:0][NC_W-1:0] rounded;
  logic [7:0] round_up;
  logic [7:0][NC_W-1:0] old_sum;
  logic [7:0][NC_W-1:0] quotient;
  logic [7:0] increment;
  logic [7:0][NC_W:0] total;
  logic [7:0] overflow;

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
    first_interval <= noncoherent_first;
    last_interval <= noncoherent_last;
    shift <= noncoherent_shift;
  end

  // stage tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      square_valid <= 1'b0;
      round_valid <= 1'b0;
      sum_valid <= 1'b0;
      peak_valid <= 1'b0;
    end else begin
      operand_valid <= dump_valid;
      product_valid <= operand_valid;
      square_valid <= product_valid;
      round_valid <= square_valid;
      sum_valid <= round_valid;
      peak_valid <= sum_valid & last_interval;
    end
  end

  always_ff @(posedge clk) begin
    operand_group <= dump_group;
    product_group <= operand_group;
    square_group <= product_group;
    round_group <= square_group;
    sum_group <= round_group;
    peak_group <= sum_group;
  end

  assign peak_start = sum_valid & last_interval & (sum_group == '0);

  // The read leaves with the operands, a cycle after the group arrives, so that
  // it still comes four cycles ahead of its write. Reads and writes then take
  // turns in blocks of four and never meet on the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= operand_valid | sum_valid;
      memory_write <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    memory_address <= slot_base + 8'(sum_valid ? sum_group : operand_group);
  end

  // The dump is taken from the coherent write data into operand registers
  // first, so the squares start from registers of their own beside them
  // rather than from the write registers at the coherent macros.
  acq_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (dump_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_i <= dump_i;
    operand_q <= dump_q;
  end

  // partial squares
  acq_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (operand_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      high_square_i[lane] <= 15'($signed(operand_i[lane][15:8])) * 15'($signed(operand_i[lane][15:8]));
      high_square_q[lane] <= 15'($signed(operand_q[lane][15:8])) * 15'($signed(operand_q[lane][15:8]));
      low_square_i[lane] <= 16'(operand_i[lane][7:0]) * 16'(operand_i[lane][7:0]);
      low_square_q[lane] <= 16'(operand_q[lane][7:0]) * 16'(operand_q[lane][7:0]);
      cross_i[lane] <= 16'($signed(operand_i[lane][15:8])) * 16'($signed({1'b0, operand_i[lane][7:0]}));
      cross_q[lane] <= 16'($signed(operand_q[lane][15:8])) * 16'($signed({1'b0, operand_q[lane][7:0]}));
    end
  end

  // I^2 + Q^2 = (h_i^2 + h_q^2) 2^16 + (h_i l_i + h_q l_q) 2^9 + l_i^2 + l_q^2
  acq_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (product_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      power[lane] <= {1'b0, high_square_i[lane], low_square_i[lane]}
                     + {1'b0, high_square_q[lane], low_square_q[lane]}
                     + (NC_W'($signed(cross_i[lane])) << 9)
                     + (NC_W'($signed(cross_q[lane])) << 9);
    end
  end

  // read data and rounded powers
  for (genvar lane = 0; lane < 8; lane++) begin : g_round
    acq_round_shift #(
      .WIDTH   (NC_W),
      .SHIFT_W (5),
      .SIGNED  (1'b0)
    ) u_round (
      .value     (power[lane]),
      .shift     (shift),
      .quotient  (rounded[lane]),
      .increment (round_up[lane])
    );
  end

  acq_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (square_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    old_sum <= {memory_read_b, memory_read_a};
    quotient <= rounded;
    increment <= round_up;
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
      total[lane] <= (first_interval ? '0 : {1'b0, old_sum[lane]})
                     + {1'b0, quotient[lane]}
                     + (NC_W+1)'(increment[lane]);
    end
  end

  // saturate into the write data
  for (genvar lane = 0; lane < 8; lane++) begin : g_overflow
    assign overflow[lane] = total[lane][NC_W];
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
    for (int lane = 0; lane < 4; lane++) begin
      memory_write_a[lane] <= total[lane][NC_W-1:0] | {NC_W{overflow[lane]}};
      memory_write_b[lane] <= total[4+lane][NC_W-1:0] | {NC_W{overflow[4+lane]}};
    end
  end

endmodule
