// Code memory port: one chip read per E1-C slot, and load writes.
// A slot moves at most two half-chips, so it needs at most one new chip, the
// one after the chip at the slot's start position. The port reads that chip's
// word and selects its bit, which the chip window takes with the slot's state.
// A load write takes any cycle without a read.
module acq_code_port
  import acq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               code_read,
  input  logic [2:0]         code_slot,
  input  logic [11:0]        chip_start,
  input  logic               load_pending,
  input  logic [7:0]         load_address,
  output logic               load_done,
  output logic               memory_enable,
  output logic               memory_write,
  output logic [7:0]         memory_address,
  input  logic [127:0]       memory_read_data,
  output logic               memory_chip
);

  localparam int CHIPS = PERIOD_E1 / 2;

  // next chip and its word
  logic [11:0] chip;

  assign chip = (chip_start == 12'(CHIPS - 1)) ? '0 : chip_start + 12'd1;

  logic load_select;

  assign load_select = load_pending & ~code_read;
  assign load_done   = load_select;

  logic read_access;
  logic read_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
      read_access   <= 1'b0;
      read_return   <= 1'b0;
    end else begin
      memory_enable <= code_read | load_select;
      memory_write  <= load_select;
      read_access   <= code_read;
      read_return   <= read_access;
    end
  end

  logic [6:0] chip_bit;

  always_ff @(posedge clk) begin
    memory_address <= code_read ? {code_slot, chip[11:7]} : load_address;
    if (code_read) begin
      chip_bit <= chip[6:0];
    end
  end

  // read word
  logic         read_clk;
  logic [127:0] read_word;

  acq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_return | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= memory_read_data;
  end

  assign memory_chip = read_word[chip_bit];

endmodule
