// Load beats to one bank: a context load writes word A then word B, a code
// load one code word. Each word goes out as 32-bit slices, the last with the
// commit, followed by LOAD_GAP cycles with no beat. The first slice of a
// context word waits while context_hold is asserted after a latch.
module acq_loader
  import acq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // request from the command sequencer
  input  logic        start,
  input  logic        code_load,
  input  logic [2:0]  bank,
  input  logic [7:0]  address,
  input  logic        context_hold,
  output logic        busy,

  // staging registers
  input  logic [7:0][31:0] context_a,
  input  logic [7:0][31:0] context_b,
  input  logic [3:0][31:0] code_word,

  // bank load ports
  output logic [BANKS-1:0]       ld_valid,
  output logic [BANKS-1:0]       ld_code,
  output logic [BANKS-1:0]       ld_commit,
  output logic [BANKS-1:0][7:0]  ld_addr,
  output logic [BANKS-1:0][2:0]  ld_index,
  output logic [BANKS-1:0][31:0] ld_data
);

  logic       sending;
  logic       target_code;
  logic [2:0] target_bank;
  logic [7:0] target_address;
  logic       word_b;
  logic [2:0] beat;
  logic [3:0] gap_count;

  logic       beat_last;
  logic       beat_issue;
  logic [7:0] beat_address;
  logic [31:0] beat_data;

  assign beat_last = target_code ? beat == 3'd3 : beat == 3'd7;
  assign beat_issue = sending && (beat != 3'd0 || target_code || !context_hold);
  assign beat_address = target_code ? target_address : {2'b00, target_address[4:0], word_b};

  always_comb begin
    if (target_code) begin
      beat_data = code_word[beat[1:0]];
    end else if (word_b) begin
      beat_data = context_b[beat];
    end else begin
      beat_data = context_a[beat];
    end
  end

  // Local reset copy for the sequence and the slice fields. ld_valid keeps
  // the port reset, so no beat leaves after the core reset reaches us.
  (* keep *) logic sequence_rst_n;

  always_ff @(posedge clk) begin
    sequence_rst_n <= rst_n;
  end

  // beat sequence
  always_ff @(posedge clk) begin
    if (!sequence_rst_n) begin
      busy <= 1'b0;
      sending <= 1'b0;
      word_b <= 1'b0;
      beat <= 3'd0;
      gap_count <= 4'd0;
    end else if (start) begin
      busy <= 1'b1;
      sending <= 1'b1;
      word_b <= 1'b0;
      beat <= 3'd0;
    end else if (beat_issue) begin
      beat <= beat + 3'd1;
      if (beat_last) begin
        sending <= 1'b0;
        beat <= 3'd0;
        gap_count <= 4'(LOAD_GAP);
      end
    end else if (gap_count != 4'd0) begin
      gap_count <= gap_count - 4'd1;
      if (gap_count == 4'd1) begin
        if (!target_code && !word_b) begin
          word_b <= 1'b1;
          sending <= 1'b1;
        end else begin
          busy <= 1'b0;
        end
      end
    end
  end

  logic target_clk;

  acq_clock_gate u_target_gate (
    .clk         (clk),
    .enable      (start | ~sequence_rst_n),
    .test_enable (test_enable),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    target_code <= code_load;
    target_bank <= bank;
    target_address <= address;
  end

  // Port registers, loaded only for the target bank. The slice fields load
  // while a word is being sent, also in held cycles, so that the hold from
  // the latch reaches ld_valid and the sequencer alone.
  logic [BANKS-1:0] payload_load;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      payload_load[b] = sending && target_bank == 3'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        ld_valid[b] <= beat_issue && target_bank == 3'(b);
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_port
    logic port_clk;

    acq_clock_gate u_gate (
      .clk         (clk),
      .enable      (payload_load[b] | ~sequence_rst_n),
      .test_enable (test_enable),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      if (!sequence_rst_n) begin
        ld_code[b] <= 1'b0;
        ld_commit[b] <= 1'b0;
        ld_addr[b] <= '0;
        ld_index[b] <= '0;
      end else begin
        ld_code[b] <= target_code;
        ld_commit[b] <= beat_last;
        ld_addr[b] <= beat_address;
        ld_index[b] <= beat;
      end
    end

    always_ff @(posedge port_clk) begin
      ld_data[b] <= beat_data;
    end
  end

endmodule
