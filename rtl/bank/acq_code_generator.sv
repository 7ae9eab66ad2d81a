// Next half-chip of the window: Gold generator step or memory chip.
// The generators hold the state of the chip at position / 2, so only a move to
// an even position changes the chip: at position 0 they load their start
// states, otherwise they step once. A move to an odd position repeats the
// chip, which for E1-C is the window's bit 0 inverted by the subcarrier.
module acq_code_generator
  import acq_pkg::*;
(
  input  logic [1:0]         system,
  input  logic [PHASE_W-1:0] position,
  input  logic [10:0]        generator_1,
  input  logic [10:0]        generator_2,
  input  logic [10:0]        generator_2_start,
  input  logic               memory_chip,
  input  logic               replica,
  output logic [PHASE_W-1:0] next_position,
  output logic [10:0]        next_generator_1,
  output logic [10:0]        next_generator_2,
  output logic               half_chip
);

  logic is_e1;
  logic is_b1;

  assign is_e1 = system == SYS_E1;
  assign is_b1 = system == SYS_B1;

  // position
  logic period_end;

  always_comb begin
    if (is_e1) begin
      period_end = position == PHASE_W'(PERIOD_E1 - 1);
    end else if (is_b1) begin
      period_end = position == PHASE_W'(PERIOD_B1 - 1);
    end else begin
      period_end = position == PHASE_W'(PERIOD_CA - 1);
    end
  end

  assign next_position = period_end ? '0 : position + PHASE_W'(1);

  // generator steps
  // C/A has ten stages, so a step leaves its stage 11 clear.
  logic [10:0] step_1;
  logic [10:0] step_2;
  logic [10:0] start_1;

  always_comb begin
    if (is_b1) begin
      step_1  = {generator_1[9:0], ^{generator_1[0], generator_1[6], generator_1[7],
                                     generator_1[8], generator_1[9], generator_1[10]}};
      step_2  = {generator_2[9:0], ^{generator_2[0], generator_2[1], generator_2[2],
                                     generator_2[3], generator_2[4], generator_2[7],
                                     generator_2[8], generator_2[10]}};
      start_1 = G1_INIT_B1;
    end else begin
      step_1  = {1'b0, generator_1[8:0], generator_1[2] ^ generator_1[9]};
      step_2  = {1'b0, generator_2[8:0], ^{generator_2[1], generator_2[2], generator_2[5],
                                           generator_2[7], generator_2[8], generator_2[9]}};
      start_1 = G1_INIT_CA;
    end
  end

  // a move from an odd position starts the next chip
  logic chip_change;

  assign chip_change = position[0];

  always_comb begin
    next_generator_1 = generator_1;
    next_generator_2 = generator_2;
    if (chip_change && !is_e1) begin
      next_generator_1 = period_end ? start_1 : step_1;
      next_generator_2 = period_end ? generator_2_start : step_2;
    end
  end

  // new half-chip
  logic gold_chip;

  assign gold_chip = is_b1 ? next_generator_1[10] ^ next_generator_2[10]
                           : next_generator_1[9] ^ next_generator_2[9];

  always_comb begin
    if (!is_e1) begin
      half_chip = gold_chip;
    end else if (chip_change) begin
      half_chip = memory_chip;
    end else begin
      half_chip = ~replica;
    end
  end

endmodule
