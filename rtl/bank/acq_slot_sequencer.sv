// Slot sequencer: frame schedule, slot control and stage controls.
// A frame announced by the segment buffer starts a phase counter that follows
// the frame cycle modulo 24. In the 24 cycles ahead of slot s we sample the
// slot control, have a running context's words read and start the slot's
// play. The play's first, last and run flags then travel down the carrier,
// code and window stages, so each stage switches context as sample 0 of the
// new context reaches it.
module acq_slot_sequencer
  import acq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               frame_start,

  // slot control from the port
  input  logic               ld_run,
  input  logic               ld_acc,
  input  logic               ld_coh_first,
  input  logic               ld_coh_last,
  input  logic               ld_nc_first,
  input  logic               ld_nc_last,
  input  logic [2:0]         ld_coh_shift,
  input  logic [4:0]         ld_nc_shift,
  input  logic [4:0]         ld_search,
  input  logic [1:0]         ld_tag,

  // context fields used for the slot set-up
  input  logic [PHASE_W-1:0] position,
  input  logic [PHASE_W-1:0] dwell_position,
  input  logic [1:0]         system,

  // memory reads
  output logic               read_a,
  output logic               read_b,
  output logic               code_read,
  output logic [4:0]         read_slot,

  // carrier stage
  output logic               frame_play,
  output logic               carrier_rate_load,
  output logic               carrier_first,
  output logic               carrier_advance,
  output logic               carrier_sample,
  output logic [4:0]         carrier_index,

  // code stage
  output logic               code_rate_load,
  output logic               code_first,
  output logic               code_advance,
  output logic               wipe_enable,

  // window stage
  output logic               window_load,
  output logic               window_advance,

  // write-back captures
  output logic               carrier_capture,
  output logic               state_capture,

  // lane stream control
  output logic               lane_valid,
  output logic               lane_first,
  output logic               lane_last,
  output logic [4:0]         lane_slot,
  output logic               lane_coh_first,
  output logic               lane_coh_last,
  output logic               lane_nc_first,
  output logic               lane_nc_last,
  output logic [2:0]         lane_coh_shift,
  output logic [4:0]         lane_nc_shift,
  output logic [4:0]         lane_search,
  output logic [1:0]         lane_tag,
  output logic [PHASE_W-1:0] lane_dwell_position,
  output logic [1:0]         lane_system
);

  // Phases of the 24 cycles ahead of slot s. The registered announcement is
  // seen in frame cycle 1 - FRAME_LEAD. Word B is in its register three
  // cycles after its read is issued, just in time for the code memory read,
  // and the carrier stage takes sample 0 two cycles ahead of the lanes.
  localparam int START_PHASE     = SEGMENT + 2 - FRAME_LEAD;
  localparam int CONTROL_PHASE   = SEGMENT - CONTROL_SAMPLE;
  localparam int READ_A_PHASE    = CONTROL_PHASE + 1;
  localparam int READ_B_PHASE    = CONTROL_PHASE + 2;
  localparam int CODE_READ_PHASE = READ_B_PHASE + 3;
  localparam int PLAY_PHASE      = SEGMENT - 3;

  // frame schedule
  logic       schedule_active;
  logic [4:0] phase;
  logic [4:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule_active <= 1'b0;
      phase           <= '0;
      slot            <= '0;
    end else if (frame_start) begin
      schedule_active <= 1'b1;
      phase           <= 5'(START_PHASE);
      slot            <= '0;
    end else if (schedule_active) begin
      if (phase == 5'(SEGMENT - 1)) begin
        phase <= '0;
        slot  <= slot + 5'd1;
        if (slot == 5'(SLOTS - 1)) begin
          schedule_active <= 1'b0;
        end
      end else begin
        phase <= phase + 5'd1;
      end
    end
  end

  // slot control, sampled at frame cycle 24s - CONTROL_SAMPLE
  logic       control_sample;
  logic       control_clk;
  logic       run;
  logic       accumulate;
  logic       coh_first;
  logic       coh_last;
  logic       nc_first;
  logic       nc_last;
  logic [2:0] coh_shift;
  logic [4:0] nc_shift;
  logic [4:0] search;
  logic [1:0] tag;

  assign control_sample = schedule_active && phase == 5'(CONTROL_PHASE);

  acq_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_sample | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      run        <= 1'b0;
      accumulate <= 1'b0;
    end else begin
      run        <= ld_run;
      accumulate <= ld_run & ld_acc;
    end
  end

  always_ff @(posedge control_clk) begin
    coh_first <= ld_coh_first;
    coh_last  <= ld_coh_last;
    nc_first  <= ld_nc_first;
    nc_last   <= ld_nc_last;
    coh_shift <= ld_coh_shift;
    nc_shift  <= ld_nc_shift;
    search    <= ld_search;
    tag       <= ld_tag;
  end

  // memory reads, only for a context that runs
  logic play_start;

  assign read_a     = schedule_active && phase == 5'(READ_A_PHASE) && run;
  assign read_b     = schedule_active && phase == 5'(READ_B_PHASE) && run;
  assign code_read  = schedule_active && phase == 5'(CODE_READ_PHASE) && run && system == SYS_E1;
  assign read_slot  = slot;
  assign play_start = schedule_active && phase == 5'(PLAY_PHASE);

  assign frame_play        = play_start && slot == '0;
  assign carrier_rate_load = play_start && run;

  // carrier stage
  logic carrier_active;
  logic carrier_run;
  logic carrier_accumulate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carrier_active     <= 1'b0;
      carrier_first      <= 1'b0;
      carrier_run        <= 1'b0;
      carrier_accumulate <= 1'b0;
      carrier_index      <= '0;
    end else if (play_start) begin
      carrier_active     <= 1'b1;
      carrier_first      <= 1'b1;
      carrier_run        <= run;
      carrier_accumulate <= accumulate;
      carrier_index      <= '0;
    end else begin
      carrier_first <= 1'b0;
      if (carrier_active) begin
        carrier_index <= carrier_index + 5'd1;
        if (carrier_index == 5'(SEGMENT - 1)) begin
          carrier_active     <= 1'b0;
          carrier_run        <= 1'b0;
          carrier_accumulate <= 1'b0;
        end
      end
    end
  end

  assign carrier_advance = carrier_run;
  assign carrier_sample  = carrier_accumulate;
  assign code_rate_load  = carrier_first & carrier_run;

  // code stage
  logic code_last;
  logic code_run;
  logic code_accumulate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_first      <= 1'b0;
      code_last       <= 1'b0;
      code_run        <= 1'b0;
      code_accumulate <= 1'b0;
    end else begin
      code_first      <= carrier_first;
      code_last       <= carrier_active && carrier_index == 5'(SEGMENT - 1);
      code_run        <= carrier_run;
      code_accumulate <= carrier_accumulate;
    end
  end

  assign code_advance    = code_run;
  assign wipe_enable     = code_accumulate;
  assign window_load     = code_first & code_run;
  assign carrier_capture = code_last & code_run;

  // window stage
  logic window_last;
  logic window_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_last <= 1'b0;
      window_run  <= 1'b0;
      lane_valid  <= 1'b0;
      lane_first  <= 1'b0;
      lane_last   <= 1'b0;
    end else begin
      window_last <= code_last;
      window_run  <= code_run;
      lane_valid  <= code_accumulate;
      lane_first  <= code_first & code_accumulate;
      lane_last   <= code_last & code_accumulate;
    end
  end

  assign window_advance = window_run;
  assign state_capture  = window_last & window_run;

  // Slot set-up for the lanes, loaded as sample 0 of a running context enters
  // the window stage. The write-back of the slot before takes its slot number
  // and dwell position at the same edge, so it still sees the old values.
  logic setup_clk;

  acq_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (window_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (!rst_n) begin
      lane_slot      <= '0;
      lane_coh_first <= 1'b0;
      lane_coh_last  <= 1'b0;
      lane_nc_first  <= 1'b0;
      lane_nc_last   <= 1'b0;
      lane_coh_shift <= '0;
      lane_nc_shift  <= '0;
      lane_search    <= '0;
      lane_tag       <= '0;
      lane_system    <= SYS_CA;
    end else begin
      lane_slot      <= slot;
      lane_coh_first <= coh_first;
      lane_coh_last  <= coh_last;
      lane_nc_first  <= nc_first;
      lane_nc_last   <= nc_last;
      lane_coh_shift <= coh_shift;
      lane_nc_shift  <= nc_shift;
      lane_search    <= search;
      lane_tag       <= tag;
      lane_system    <= (system == SYS_E1 || system == SYS_B1) ? system : SYS_CA;
    end
  end

  // the dwell's first segment takes the position at the slot start
  always_ff @(posedge setup_clk) begin
    lane_dwell_position <= (accumulate && coh_first && nc_first) ? position : dwell_position;
  end

endmodule
