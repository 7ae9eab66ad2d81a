// Slot control for the banks, looked up one slot at a time after each latch.
// Two lookups run per cycle, banks 0 to 3 on the lower lane and 4 to 7 on
// the upper one. Each reads the context table in one cycle and the search's
// frame state in the next, so slot s of every bank is written between 3 and
// 6 cycles after the latch plus 24s and then holds for the rest of the slot.
// The sequencer starts from a local copy of the latch, a cycle late, and
// rests at slot 0 between frames, so its first lookup keeps that timing.
module acq_slot_control
  import acq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic frame_latch,

  // context table
  input  logic [BANKS-1:0][SLOTS-1:0][4:0] context_search,
  input  logic [BANKS-1:0][SLOTS-1:0]      context_member,

  // search state of the frame
  input  logic [SEARCHES-1:0]      search_run,
  input  logic [SEARCHES-1:0]      search_accumulate,
  input  logic [SEARCHES-1:0]      coherent_first,
  input  logic [SEARCHES-1:0]      coherent_last,
  input  logic [SEARCHES-1:0]      noncoherent_first,
  input  logic [SEARCHES-1:0]      noncoherent_last,
  input  logic [SEARCHES-1:0][2:0] coherent_shift,
  input  logic [SEARCHES-1:0][3:0] noncoherent_shift,
  input  logic [SEARCHES-1:0][1:0] generation,

  // bank slot control ports
  output logic [BANKS-1:0]      ld_run,
  output logic [BANKS-1:0]      ld_acc,
  output logic [BANKS-1:0]      ld_coh_first,
  output logic [BANKS-1:0]      ld_coh_last,
  output logic [BANKS-1:0]      ld_nc_first,
  output logic [BANKS-1:0]      ld_nc_last,
  output logic [BANKS-1:0][2:0] ld_coh_shift,
  output logic [BANKS-1:0][4:0] ld_nc_shift,
  output logic [BANKS-1:0][4:0] ld_search,
  output logic [BANKS-1:0][1:0] ld_tag
);

  localparam int PAIRS = BANKS / 2;

  // The set-up holds a 4-bit noncoherent shift, so the port's top bit is tied.
  logic [BANKS-1:0][3:0] nc_shift;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ld_nc_shift[b] = {1'b0, nc_shift[b]};
    end
  end

  // local copies of the reset and the latch
  (* keep *) logic sequence_rst_n;
  (* keep *) logic lookup_rst_n;
  (* keep *) logic latch_seen;

  always_ff @(posedge clk) begin
    sequence_rst_n <= rst_n;
    lookup_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!sequence_rst_n) begin
      latch_seen <= 1'b0;
    end else begin
      latch_seen <= frame_latch;
    end
  end

  // Slot sequencer. A latch comes at least a frame after the one before, by
  // when the sequence has ended or ends in the latch cycle, back at slot 0.
  logic       sequence_active;
  logic       sequence_run;
  logic [4:0] sequence_phase;
  logic [4:0] sequence_slot;

  assign sequence_run = sequence_active || latch_seen;

  always_ff @(posedge clk) begin
    if (!sequence_rst_n) begin
      sequence_active <= 1'b0;
      sequence_phase <= 5'd0;
      sequence_slot <= 5'd0;
    end else if (sequence_run) begin
      sequence_active <= 1'b1;
      if (sequence_phase == 5'(SEGMENT - 1)) begin
        sequence_phase <= 5'd0;
        sequence_slot <= sequence_slot + 5'd1;
        if (sequence_slot == 5'(SLOTS - 1)) begin
          sequence_active <= 1'b0;
          sequence_slot <= 5'd0;
        end
      end else begin
        sequence_phase <= sequence_phase + 5'd1;
      end
    end
  end

  // context read
  logic                    read_enable;
  logic [1:0]              read_pair;
  logic                    lookup_valid;
  logic [1:0]              lookup_pair;
  logic [4:0]              lower_search;
  logic [4:0]              upper_search;
  logic                    lower_member;
  logic                    upper_member;

  assign read_enable = sequence_run && sequence_phase < 5'(PAIRS);
  assign read_pair = sequence_phase[1:0];

  always_ff @(posedge clk) begin
    if (!lookup_rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= read_enable;
    end
  end

  // We pick the slot by compare, so that no read runs past the 24 entries.
  logic [4:0] lower_read_search;
  logic [4:0] upper_read_search;
  logic       lower_read_member;
  logic       upper_read_member;

  always_comb begin
    lower_read_search = '0;
    upper_read_search = '0;
    lower_read_member = 1'b0;
    upper_read_member = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (sequence_slot == 5'(slot)) begin
        lower_read_search = context_search[{1'b0, read_pair}][slot];
        upper_read_search = context_search[{1'b1, read_pair}][slot];
        lower_read_member = context_member[{1'b0, read_pair}][slot];
        upper_read_member = context_member[{1'b1, read_pair}][slot];
      end
    end
  end

  logic lookup_clk;

  acq_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (read_enable | ~lookup_rst_n),
    .test_enable (test_enable),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_pair <= read_pair;
    lower_search <= lower_read_search;
    upper_search <= upper_read_search;
    lower_member <= lower_read_member;
    upper_member <= upper_read_member;
  end

  // Search state read and port registers, one pair of banks a cycle.
  // ld_run and ld_acc keep the port reset, so no context starts a slot after
  // the core reset reaches us, and they get clock gates of their own.
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    localparam int LOWER = pair;
    localparam int UPPER = PAIRS + pair;

    logic pair_write;
    logic run_clk;
    logic field_clk;

    assign pair_write = lookup_valid && lookup_pair == 2'(pair);

    acq_clock_gate u_run_gate (
      .clk         (clk),
      .enable      (pair_write | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (run_clk)
    );

    always_ff @(posedge run_clk) begin
      if (!rst_n) begin
        ld_run[LOWER] <= 1'b0;
        ld_acc[LOWER] <= 1'b0;
        ld_run[UPPER] <= 1'b0;
        ld_acc[UPPER] <= 1'b0;
      end else begin
        ld_run[LOWER] <= lower_member && search_run[lower_search];
        ld_acc[LOWER] <= lower_member && search_accumulate[lower_search];
        ld_run[UPPER] <= upper_member && search_run[upper_search];
        ld_acc[UPPER] <= upper_member && search_accumulate[upper_search];
      end
    end

    acq_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (pair_write | ~lookup_rst_n),
      .test_enable (test_enable),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      if (!lookup_rst_n) begin
        ld_coh_first[LOWER] <= 1'b0;
        ld_coh_last[LOWER] <= 1'b0;
        ld_nc_first[LOWER] <= 1'b0;
        ld_nc_last[LOWER] <= 1'b0;
        ld_coh_shift[LOWER] <= '0;
        nc_shift[LOWER] <= '0;
        ld_search[LOWER] <= '0;
        ld_tag[LOWER] <= '0;

        ld_coh_first[UPPER] <= 1'b0;
        ld_coh_last[UPPER] <= 1'b0;
        ld_nc_first[UPPER] <= 1'b0;
        ld_nc_last[UPPER] <= 1'b0;
        ld_coh_shift[UPPER] <= '0;
        nc_shift[UPPER] <= '0;
        ld_search[UPPER] <= '0;
        ld_tag[UPPER] <= '0;
      end else begin
        ld_coh_first[LOWER] <= coherent_first[lower_search];
        ld_coh_last[LOWER] <= coherent_last[lower_search];
        ld_nc_first[LOWER] <= noncoherent_first[lower_search];
        ld_nc_last[LOWER] <= noncoherent_last[lower_search];
        ld_coh_shift[LOWER] <= coherent_shift[lower_search];
        nc_shift[LOWER] <= noncoherent_shift[lower_search];
        ld_search[LOWER] <= lower_search;
        ld_tag[LOWER] <= generation[lower_search];

        ld_coh_first[UPPER] <= coherent_first[upper_search];
        ld_coh_last[UPPER] <= coherent_last[upper_search];
        ld_nc_first[UPPER] <= noncoherent_first[upper_search];
        ld_nc_last[UPPER] <= noncoherent_last[upper_search];
        ld_coh_shift[UPPER] <= coherent_shift[upper_search];
        nc_shift[UPPER] <= noncoherent_shift[upper_search];
        ld_search[UPPER] <= upper_search;
        ld_tag[UPPER] <= generation[upper_search];
      end
    end
  end

endmodule
