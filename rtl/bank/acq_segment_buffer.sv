// Segment buffer with two halves of 24 samples.
// Samples are written by their index in the segment, and the played half is
// read by the sample index of the slot. We change the fill half as soon as a
// segment announces a frame, but the played half only when that frame starts.
// The next segment may then arrive during the previous frame's last slot,
// because each of its samples lands in an entry that slot has already read.
module acq_segment_buffer
  import acq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       smp_valid,
  input  logic signed [SAMPLE_W-1:0] smp_i,
  input  logic signed [SAMPLE_W-1:0] smp_q,
  input  logic                       smp_last,
  input  logic                       smp_start,
  input  logic                       frame_play,
  input  logic                       read_enable,
  input  logic [4:0]                 read_index,
  output logic                       frame_start,
  output logic signed [SAMPLE_W-1:0] sample_i,
  output logic signed [SAMPLE_W-1:0] sample_q
);

  localparam int WORD_W = 2 * SAMPLE_W;

  // port register
  logic              port_valid;
  logic              port_last;
  logic              port_start;
  logic [WORD_W-1:0] port_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_last  <= 1'b0;
      port_start <= 1'b0;
    end else begin
      port_valid <= smp_valid;
      port_last  <= smp_valid & smp_last;
      port_start <= smp_valid & smp_last & smp_start;
    end
  end

  always_ff @(posedge clk) begin
    port_sample <= {smp_i, smp_q};
  end

  assign frame_start = port_start;

  // write index and half selects
  logic [4:0] write_index;
  logic       fill_half;
  logic       play_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      fill_half   <= 1'b0;
      play_half   <= 1'b0;
    end else begin
      if (port_valid) begin
        write_index <= port_last ? 5'd0 : write_index + 5'd1;
      end
      if (port_start) begin
        fill_half <= ~fill_half;
      end
      if (frame_play) begin
        play_half <= ~fill_half;
      end
    end
  end

  // entries, one clock gate each
  logic [WORD_W-1:0] stored [2][SEGMENT];

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar index = 0; index < SEGMENT; index++) begin : g_entry
      logic              write_enable;
      logic              entry_clk;
      logic [WORD_W-1:0] value;

      assign write_enable = port_valid && fill_half == 1'(half) && write_index == 5'(index);

      acq_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable | ~rst_n),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= port_sample;
      end

      assign stored[half][index] = value;
    end
  end

  // played sample
  // The sequencer never gives an index past the last entry. Such an index
  // reads entry 0, so that synthesis sees a defined read.
  logic [4:0] entry_index;
  logic       read_clk;

  assign entry_index = (read_index < 5'(SEGMENT)) ? read_index : '0;

  acq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    {sample_i, sample_q} <= stored[play_half][entry_index];
  end

endmodule
