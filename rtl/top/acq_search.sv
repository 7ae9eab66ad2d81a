// One search table entry: set-up, state, start generation and dwell position
module acq_search (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // register and command port
  input  logic        setup_write,
  input  logic [31:0] setup_data,
  input  logic        command_start,
  input  logic        command_stop,

  // frame events
  input  logic        frame_advance,
  input  logic        apply_pending,
  input  logic        frame_start,
  input  logic        merge_busy,
  input  logic        report_sent,

  // table contents
  output logic [31:0] setup,
  output logic [1:0]  state,
  output logic [1:0]  generation,
  output logic        start_pending,
  output logic        coherent_first,
  output logic        coherent_last,
  output logic        noncoherent_first,
  output logic        noncoherent_last,
  output logic        dwell_under_way,

  // peak merge requests, one cycle each
  output logic        merge_load,
  output logic        merge_clear,
  output logic        epoch_capture
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUNNING = 2'd1;
  localparam logic [1:0] WAITING = 2'd2;

  logic        stop_pending;
  logic        waited;
  logic [15:0] coherent_count;
  logic [7:0]  noncoherent_count;

  logic [15:0] coherent_length;
  logic [7:0]  noncoherent_length;
  logic        repeat_search;
  logic        dwell_last;

  assign coherent_length = setup[15:0];
  assign noncoherent_length = setup[23:16];
  assign repeat_search = setup[31];

  // Flags of the frame in progress. The last flags are registers, set a
  // cycle ahead from the value each count takes next, so that no compare
  // with the lengths lies on the way to the state and the merge requests.
  logic coherent_zero;
  logic noncoherent_zero;
  logic coherent_step_last;
  logic noncoherent_step_last;

  assign coherent_zero = coherent_count == 16'd0;
  assign noncoherent_zero = noncoherent_count == 8'd0;
  assign coherent_step_last = coherent_count + 16'd1 == coherent_length;
  assign noncoherent_step_last = noncoherent_count + 8'd1 == noncoherent_length;

  assign coherent_first = coherent_zero;
  assign noncoherent_first = noncoherent_zero;
  assign dwell_last = coherent_last && noncoherent_last;
  assign dwell_under_way = state == RUNNING && !dwell_last;

  // Each count is cleared, stepped or held. The flags of the next count
  // (zero and last) follow the same choice beside it.
  logic [1:0]  advanced_state;
  logic [15:0] advanced_coherent;
  logic [7:0]  advanced_noncoherent;
  logic        advanced_coherent_zero;
  logic        advanced_noncoherent_zero;
  logic        advanced_coherent_last;
  logic        advanced_noncoherent_last;
  logic        restart;
  logic        clear_entry;
  logic [1:0]  next_state;
  logic [15:0] next_coherent;
  logic [7:0]  next_noncoherent;
  logic        next_coherent_zero;
  logic        next_noncoherent_zero;
  logic        next_coherent_last;
  logic        next_noncoherent_last;
  logic [1:0]  next_generation;
  logic        next_start_pending;
  logic        next_stop_pending;

  always_comb begin
    // Close the frame just run. A dwell whose report has left the merge has
    // ended too, even when its last frame is still playing, since every
    // member's slot is then done.
    advanced_state = state;
    advanced_coherent = coherent_count;
    advanced_noncoherent = noncoherent_count;
    advanced_coherent_zero = coherent_zero;
    advanced_noncoherent_zero = noncoherent_zero;
    advanced_coherent_last = coherent_last;
    advanced_noncoherent_last = noncoherent_last;
    if (state == RUNNING && dwell_last && (frame_advance || report_sent)) begin
      advanced_state = repeat_search ? WAITING : IDLE;
      advanced_coherent = 16'd0;
      advanced_noncoherent = 8'd0;
      advanced_coherent_zero = 1'b1;
      advanced_noncoherent_zero = 1'b1;
      advanced_coherent_last = coherent_length == 16'd0;
      advanced_noncoherent_last = noncoherent_length == 8'd0;
    end else if (state == RUNNING && frame_advance) begin
      if (coherent_last) begin
        advanced_coherent = 16'd0;
        advanced_noncoherent = noncoherent_count + 8'd1;
        advanced_coherent_zero = 1'b1;
        advanced_noncoherent_zero = &noncoherent_count;
        advanced_coherent_last = coherent_length == 16'd0;
        advanced_noncoherent_last = noncoherent_step_last;
      end else begin
        advanced_coherent = coherent_count + 16'd1;
        advanced_coherent_zero = &coherent_count;
        advanced_coherent_last = coherent_step_last;
      end
    end

    // pending start or stop
    restart = 1'b0;
    clear_entry = 1'b0;
    next_state = advanced_state;
    next_coherent = advanced_coherent;
    next_noncoherent = advanced_noncoherent;
    next_coherent_zero = advanced_coherent_zero;
    next_noncoherent_zero = advanced_noncoherent_zero;
    next_coherent_last = advanced_coherent_last;
    next_noncoherent_last = advanced_noncoherent_last;
    next_generation = generation;
    next_start_pending = start_pending;
    next_stop_pending = stop_pending;

    // A search whose dwell has ended keeps its merge entry until its report
    // has left, so we hold a start until then to avoid losing the report. A
    // repeating search waits at least one frame, even when its report is out
    // before the next latch, so that rounds are always a frame apart.
    if (apply_pending && stop_pending) begin
      next_state = IDLE;
      next_stop_pending = 1'b0;
      clear_entry = advanced_state == RUNNING;
    end else if (apply_pending && start_pending && (advanced_state == RUNNING || !merge_busy)) begin
      restart = 1'b1;
      next_start_pending = 1'b0;
    end else if (frame_start && advanced_state == WAITING && waited && !start_pending && !merge_busy) begin
      restart = 1'b1;
    end
    if (restart) begin
      next_state = RUNNING;
      next_coherent = 16'd0;
      next_noncoherent = 8'd0;
      next_coherent_zero = 1'b1;
      next_noncoherent_zero = 1'b1;
      next_coherent_last = coherent_length == 16'd0;
      next_noncoherent_last = noncoherent_length == 8'd0;
      next_generation = generation + 2'd1;
    end

    // The set-up is written only while the search is idle with no start
    // pending, when both counts hold, so the last flags then compare the
    // held counts with the new lengths.
    if (setup_write) begin
      next_coherent_last = coherent_count == setup_data[15:0];
      next_noncoherent_last = noncoherent_count == setup_data[23:16];
    end

    // this cycle's command waits for the next latch
    if (command_start) begin
      next_start_pending = 1'b1;
      next_stop_pending = 1'b0;
    end
    if (command_stop) begin
      next_start_pending = 1'b0;
      next_stop_pending = next_state != IDLE;
    end
  end

  // set-up
  logic setup_clk;

  acq_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup_write | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    if (!rst_n) begin
      setup <= '0;
    end else begin
      setup <= setup_data;
    end
  end

  // Dwell counts. They move only at a frame event of a running search, at a
  // report, or at a restart, which needs a pending start or a waiting state,
  // so the gate opens on those terms, straight from registers.
  logic count_load;
  logic count_clk;

  assign count_load = (state == RUNNING && (frame_advance || report_sent))
                      || (apply_pending && start_pending)
                      || (frame_start && state == WAITING);

  acq_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      coherent_count <= 16'd0;
      noncoherent_count <= 8'd0;
    end else begin
      coherent_count <= next_coherent;
      noncoherent_count <= next_noncoherent;
    end
  end

  // state and requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      generation <= 2'd0;
      start_pending <= 1'b0;
      stop_pending <= 1'b0;
      waited <= 1'b0;
      coherent_last <= 1'b1;
      noncoherent_last <= 1'b1;
      merge_load <= 1'b0;
      merge_clear <= 1'b0;
      epoch_capture <= 1'b0;
    end else begin
      state <= next_state;
      generation <= next_generation;
      start_pending <= next_start_pending;
      stop_pending <= next_stop_pending;
      if (frame_start) begin
        waited <= next_state == WAITING;
      end
      coherent_last <= next_coherent_last;
      noncoherent_last <= next_noncoherent_last;
      merge_load <= restart;
      merge_clear <= clear_entry;
      epoch_capture <= frame_start && next_state == RUNNING && next_coherent_zero && next_noncoherent_zero;
    end
  end

endmodule
