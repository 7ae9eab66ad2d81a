// Context memory port: state reads, write-back and load writes.
// The sequencer issues the two reads of a running context's words in fixed
// cycles, and every other access takes a free cycle, decided one cycle ahead
// so that the macro's inputs leave registers. A write-back that meets a read
// waits in its capture register, and a load write waits for both. The words
// come back into registers loaded only by their own read.
module acq_context_port
  import acq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  // state reads
  input  logic               read_a,
  input  logic               read_b,
  input  logic [4:0]         read_slot,

  // write-back
  input  logic               carrier_capture,
  input  logic               state_capture,
  input  logic [4:0]         write_back_slot,
  input  logic [31:0]        carrier_phase,
  input  logic [31:0]        code_phase,
  input  logic [PHASE_W-1:0] position,
  input  logic [10:0]        generator_1,
  input  logic [10:0]        generator_2,
  input  logic [PHASE_W-1:0] dwell_position,
  input  logic [LANES-1:0]   window,

  // load
  input  logic               load_pending,
  input  logic [5:0]         load_address,
  input  logic [255:0]       staging,
  output logic               load_done,

  // macro
  output logic               memory_enable,
  output logic               memory_write,
  output logic [5:0]         memory_address,
  output logic [255:0]       memory_write_data,
  // bits outside word A's and word B's fields are not kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]       memory_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // word A
  output logic [31:0]        a_carrier_phase,
  output logic [31:0]        a_code_phase,
  output logic [PHASE_W-1:0] a_position,
  output logic [10:0]        a_generator_1,
  output logic [10:0]        a_generator_2,
  output logic [PHASE_W-1:0] a_dwell_position,
  output logic [LANES-1:0]   a_window,

  // word B
  output logic [31:0]        b_carrier_rate,
  output logic [31:0]        b_code_rate,
  output logic [1:0]         b_system,
  output logic [10:0]        b_generator_2_start,
  output logic [2:0]         b_code_slot
);

  // write-back capture
  logic               capture_clk;
  logic [31:0]        write_back_carrier_phase;
  logic [31:0]        write_back_code_phase;
  logic [PHASE_W-1:0] write_back_position;
  logic [10:0]        write_back_generator_1;
  logic [10:0]        write_back_generator_2;
  logic [PHASE_W-1:0] write_back_dwell_position;
  logic [LANES-1:0]   write_back_window;
  logic [4:0]         write_back_address;

  acq_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (carrier_capture | state_capture | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (carrier_capture) begin
      write_back_carrier_phase <= carrier_phase;
    end
    if (state_capture) begin
      write_back_code_phase     <= code_phase;
      write_back_position       <= position;
      write_back_generator_1    <= generator_1;
      write_back_generator_2    <= generator_2;
      write_back_dwell_position <= dwell_position;
      write_back_window         <= window;
      write_back_address        <= write_back_slot;
    end
  end

  logic [255:0] write_back_word;

  always_comb begin
    write_back_word                                   = '0;
    write_back_word[A_CARRIER_PHASE +: 32]            = write_back_carrier_phase;
    write_back_word[A_CODE_PHASE +: 32]               = write_back_code_phase;
    write_back_word[A_POSITION +: PHASE_W]            = write_back_position;
    write_back_word[A_G1 +: 11]                       = write_back_generator_1;
    write_back_word[A_G2 +: 11]                       = write_back_generator_2;
    write_back_word[A_DWELL_POSITION +: PHASE_W]      = write_back_dwell_position;
    write_back_word[A_WINDOW +: LANES]                = write_back_window;
  end

  // access for the next cycle: reads, then the write-back, then a load
  logic read;
  logic write_back_pending;
  logic write_back_select;
  logic load_select;

  assign read              = read_a | read_b;
  assign write_back_select = write_back_pending & ~read;
  assign load_select       = load_pending & ~read & ~write_back_pending;
  assign load_done         = load_select;

  logic read_a_access;
  logic read_a_return;
  logic read_b_access;
  logic read_b_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable      <= 1'b0;
      memory_write       <= 1'b0;
      write_back_pending <= 1'b0;
      read_a_access      <= 1'b0;
      read_a_return      <= 1'b0;
      read_b_access      <= 1'b0;
      read_b_return      <= 1'b0;
    end else begin
      memory_enable      <= read | write_back_select | load_select;
      memory_write       <= write_back_select | load_select;
      write_back_pending <= state_capture | (write_back_pending & ~write_back_select);
      read_a_access      <= read_a;
      read_a_return      <= read_a_access;
      read_b_access      <= read_b;
      read_b_return      <= read_b_access;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      memory_address <= {read_slot, read_b};
    end else if (write_back_pending) begin
      memory_address <= {write_back_address, 1'b0};
    end else begin
      memory_address <= load_address;
    end
  end

  logic write_clk;

  acq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_back_select | load_select | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    memory_write_data <= write_back_select ? write_back_word : staging;
  end

  // word A
  logic a_clk;

  acq_clock_gate u_a_gate (
    .clk         (clk),
    .enable      (read_a_return | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_carrier_phase  <= memory_read_data[A_CARRIER_PHASE +: 32];
    a_code_phase     <= memory_read_data[A_CODE_PHASE +: 32];
    a_position       <= memory_read_data[A_POSITION +: PHASE_W];
    a_generator_1    <= memory_read_data[A_G1 +: 11];
    a_generator_2    <= memory_read_data[A_G2 +: 11];
    a_dwell_position <= memory_read_data[A_DWELL_POSITION +: PHASE_W];
    a_window         <= memory_read_data[A_WINDOW +: LANES];
  end

  // word B
  logic b_clk;

  acq_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (read_b_return | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_carrier_rate      <= memory_read_data[B_CARRIER_RATE +: 32];
    b_code_rate         <= memory_read_data[B_CODE_RATE +: 32];
    b_system            <= memory_read_data[B_SYSTEM +: 2];
    b_generator_2_start <= memory_read_data[B_G2_START +: 11];
    b_code_slot         <= memory_read_data[B_CODE_SLOT +: 3];
  end

endmodule
