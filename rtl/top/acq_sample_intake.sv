// Sample intake: port registers, segment and frame decisions, and the registered
// distribution to the banks. Every 24th sample taken since the reset ends a
// segment, and a segment that ends at least one frame after the last segment
// that started a frame (or is the first since reset) starts a new one. Any
// other segment is dropped and flagged to the scheduler.
module acq_sample_intake
  import acq_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_enable,

  input  logic                               smp_valid,
  input  logic [SAMPLE_W-1:0]                smp_i,
  input  logic [SAMPLE_W-1:0]                smp_q,

  output logic [BANKS-1:0]                   bank_valid,
  output logic [BANKS-1:0][SAMPLE_W-1:0]     bank_i,
  output logic [BANKS-1:0][SAMPLE_W-1:0]     bank_q,
  output logic [BANKS-1:0]                   bank_last,
  output logic [BANKS-1:0]                   bank_start,

  output logic                               frame_latch,
  output logic [31:0]                        frame_epoch,
  output logic                               segment_dropped,
  output logic [31:0]                        sample_count
);

  localparam int POSITION_BITS = $clog2(SEGMENT);
  localparam int WAIT_BITS = $clog2(FRAME_CYCLES);

  logic                     port_valid;
  logic [SAMPLE_W-1:0]      port_i;
  logic [SAMPLE_W-1:0]      port_q;
  logic [POSITION_BITS-1:0] position;
  logic                     position_first;
  logic                     position_last;
  logic [WAIT_BITS-1:0]     frame_wait;
  logic                     frame_open;
  logic [31:0]              segment_epoch;
  logic                     segment_end;
  logic                     frame_start;
  logic                     sample_clk;
  logic                     wait_clk;
  logic                     segment_clk;
  logic                     frame_clk;

  // Local reset copies, one for the segment and frame logic and one per bank
  // beside the distribution registers. The port registers and the bank sample
  // strobes keep the port reset. The copies therefore release with nothing
  // to count, and no bank sees a sample after the core reset reaches us.
  (* keep *) logic segment_rst_n;
  (* keep *) logic [BANKS-1:0] distribution_rst_n;

  always_ff @(posedge clk) begin
    segment_rst_n <= rst_n;
    distribution_rst_n <= {BANKS{rst_n}};
  end

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_i <= '0;
      port_q <= '0;
    end else begin
      port_valid <= smp_valid;
      port_i <= smp_i;
      port_q <= smp_q;
    end
  end

  // frame decision
  assign segment_end = port_valid & position_last;
  assign frame_start = segment_end & frame_open;

  // sample position and count
  acq_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (port_valid | ~segment_rst_n),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (!segment_rst_n) begin
      position <= '0;
      position_first <= 1'b1;
      position_last <= 1'b0;
      sample_count <= '0;
    end else begin
      if (position_last) begin
        position <= '0;
      end else begin
        position <= position + 1'b1;
      end
      position_first <= position_last;
      position_last <= !position_last & (position == POSITION_BITS'(SEGMENT - 2));
      sample_count <= sample_count + 1'b1;
    end
  end

  // cycles until a segment may start the next frame
  acq_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (frame_start | !frame_open | ~segment_rst_n),
    .test_enable (test_enable),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    if (!segment_rst_n) begin
      frame_wait <= '0;
      frame_open <= 1'b1;
    end else if (frame_start) begin
      frame_wait <= WAIT_BITS'(FRAME_CYCLES - 1);
      frame_open <= 1'b0;
    end else begin
      frame_wait <= frame_wait - 1'b1;
      frame_open <= frame_wait == WAIT_BITS'(1);
    end
  end

  // The epoch is taken from the count at the segment's first sample, which
  // keeps the count's incrementer off the epoch registers.
  acq_clock_gate u_segment_gate (
    .clk         (clk),
    .enable      ((port_valid & position_first) | ~segment_rst_n),
    .test_enable (test_enable),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    if (!segment_rst_n) begin
      segment_epoch <= '0;
    end else begin
      segment_epoch <= sample_count;
    end
  end

  acq_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_start | ~segment_rst_n),
    .test_enable (test_enable),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!segment_rst_n) begin
      frame_epoch <= '0;
    end else begin
      frame_epoch <= segment_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (!segment_rst_n) begin
      frame_latch <= 1'b0;
      segment_dropped <= 1'b0;
    end else begin
      frame_latch <= frame_start;
      segment_dropped <= segment_end & !frame_open;
    end
  end

  // One copy of the distribution registers per bank, so each copy can be
  // placed near its bank and the spine carries no net with eight far loads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= {BANKS{port_valid}};
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!distribution_rst_n[bank]) begin
        bank_i[bank] <= '0;
        bank_q[bank] <= '0;
        bank_last[bank] <= 1'b0;
        bank_start[bank] <= 1'b0;
      end else begin
        bank_i[bank] <= port_i;
        bank_q[bank] <= port_q;
        bank_last[bank] <= segment_end;
        bank_start[bank] <= frame_start;
      end
    end
  end

endmodule
