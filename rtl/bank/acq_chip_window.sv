// Chip window: the replica half-chips of the lanes and the code state behind them.
// The window loads word A's state as sample 0 of a running context enters the
// stage and shifts by one half-chip on each carry of the code NCO, taking the
// new half-chip from the code generator. The next-state outputs are what the
// registers would take after the current sample, and at a slot's last sample
// they are the state that is written back.
module acq_chip_window
  import acq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               load,
  input  logic               advance,
  input  logic               carry,

  // slot start state
  input  logic [LANES-1:0]   window_start,
  input  logic [PHASE_W-1:0] position_start,
  input  logic [10:0]        generator_1_start,
  input  logic [10:0]        generator_2_start,
  input  logic [1:0]         system_start,
  input  logic [10:0]        generator_2_period_start,
  input  logic               memory_chip_start,

  output logic [LANES-1:0]   window,
  output logic [LANES-1:0]   next_window,
  output logic [PHASE_W-1:0] next_position,
  output logic [10:0]        next_generator_1,
  output logic [10:0]        next_generator_2
);

  // slot set-up
  logic        setup_clk;
  logic [1:0]  system;
  logic [10:0] generator_2_period;
  logic        memory_chip;

  acq_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    system             <= system_start;
    generator_2_period <= generator_2_period_start;
    memory_chip        <= memory_chip_start;
  end

  // next half-chip
  logic [PHASE_W-1:0] position;
  logic [10:0]        generator_1;
  logic [10:0]        generator_2;
  logic [PHASE_W-1:0] stepped_position;
  logic [10:0]        stepped_generator_1;
  logic [10:0]        stepped_generator_2;
  logic               half_chip;

  acq_code_generator u_code_generator (
    .system            (system),
    .position          (position),
    .generator_1       (generator_1),
    .generator_2       (generator_2),
    .generator_2_start (generator_2_period),
    .memory_chip       (memory_chip),
    .replica           (window[0]),
    .next_position     (stepped_position),
    .next_generator_1  (stepped_generator_1),
    .next_generator_2  (stepped_generator_2),
    .half_chip         (half_chip)
  );

  // shift
  logic shift;

  assign shift = advance & carry;

  always_comb begin
    if (shift) begin
      next_window      = {window[LANES-2:0], half_chip};
      next_position    = stepped_position;
      next_generator_1 = stepped_generator_1;
      next_generator_2 = stepped_generator_2;
    end else begin
      next_window      = window;
      next_position    = position;
      next_generator_1 = generator_1;
      next_generator_2 = generator_2;
    end
  end

  // window and code state
  logic state_clk;

  acq_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (load | shift | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (load) begin
      window      <= window_start;
      position    <= position_start;
      generator_1 <= generator_1_start;
      generator_2 <= generator_2_start;
    end else begin
      window      <= next_window;
      position    <= next_position;
      generator_1 <= next_generator_1;
      generator_2 <= next_generator_2;
    end
  end

endmodule
