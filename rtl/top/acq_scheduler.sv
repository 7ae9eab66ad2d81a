// Context scheduler. We take one command at a time from the command queue,
// answer reads, keep the search and context tables, and send context and
// code loads to the banks. Starts and stops wait in the search table for the
// next frame latch, or take effect at once while the engine is idle, and the
// frame state of every search is then looked up slot by slot for the banks.
module acq_scheduler
  import acq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // command queue
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [11:2] cmd_offset,
  input  logic [31:0] cmd_wdata,
  output logic        reply_valid,
  output logic [31:0] reply_data,
  input  logic        queue_reset,

  // sample intake
  input  logic        frame_latch,
  input  logic [31:0] frame_epoch,
  input  logic        segment_dropped,
  input  logic [31:0] sample_count,

  // bank load and slot control ports
  output logic [BANKS-1:0]       ld_valid,
  output logic [BANKS-1:0]       ld_code,
  output logic [BANKS-1:0]       ld_commit,
  output logic [BANKS-1:0][7:0]  ld_addr,
  output logic [BANKS-1:0][2:0]  ld_index,
  output logic [BANKS-1:0][31:0] ld_data,
  output logic [BANKS-1:0]       ld_run,
  output logic [BANKS-1:0]       ld_acc,
  output logic [BANKS-1:0]       ld_coh_first,
  output logic [BANKS-1:0]       ld_coh_last,
  output logic [BANKS-1:0]       ld_nc_first,
  output logic [BANKS-1:0]       ld_nc_last,
  output logic [BANKS-1:0][2:0]  ld_coh_shift,
  output logic [BANKS-1:0][4:0]  ld_nc_shift,
  output logic [BANKS-1:0][4:0]  ld_search,
  output logic [BANKS-1:0][1:0]  ld_tag,

  // peak merge
  output logic [SEARCHES-1:0]      merge_load,
  output logic [SEARCHES-1:0]      merge_clear,
  output logic [SEARCHES-1:0]      epoch_capture,
  output logic [SEARCHES-1:0]      overrun_set,
  output logic [31:0]              epoch_value,
  output logic [SEARCHES-1:0][7:0] member_count,
  output logic [SEARCHES-1:0][1:0] generation,
  output logic [SEARCHES-1:0]      repeat_search,
  input  logic [SEARCHES-1:0]      merge_busy,
  input  logic [SEARCHES-1:0]      report_sent
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUNNING = 2'd1;
  localparam logic [31:0] ID_VALUE = {16'hAC01, 8'(LANES), 8'(BANKS)};

  // frame timing, counted in cycles since the latch
  localparam int IDLE_COUNT = FRAME_LEAD + FRAME_CYCLES + TAIL_CYCLES - 1;
  localparam int HOLD_COUNT = FRAME_LEAD + WRITEBACK_DONE;
  localparam int FRAME_END_COUNT = FRAME_LEAD + FRAME_CYCLES;

  // Local reset copies, a cycle behind the port. The slave's queues stay on
  // the port reset, so no command or reply passes in the extra cycle.
  (* keep *) logic       frame_rst_n;
  (* keep *) logic       command_rst_n;
  (* keep *) logic       table_rst_n;
  (* keep *) logic [3:0] search_rst_n;

  always_ff @(posedge clk) begin
    frame_rst_n <= rst_n;
    command_rst_n <= rst_n;
    table_rst_n <= rst_n;
    search_rst_n <= {4{rst_n}};
  end

  // Local copies of the latch, a cycle late: latch_seen for the frame count
  // and idle state, and one for each group of eight searches. The count
  // reads 1 in the cycle after the latch (frame_age), as if it had restarted
  // at the latch itself.
  (* keep *) logic       latch_seen;
  (* keep *) logic [3:0] search_frame;
  logic       drop_event;
  logic [9:0] frame_count;
  logic [9:0] frame_age;
  logic       engine_idle;
  logic       engine_idle_next;
  logic       idle_event;
  logic       idle_due;
  logic [3:0] search_advance;
  logic [3:0] search_apply;
  logic       frame_running;
  logic [4:0] previous_frame_left;
  logic       context_hold;

  assign frame_age = latch_seen ? 10'd1 : frame_count;

  always_ff @(posedge clk) begin
    if (!frame_rst_n) begin
      latch_seen <= 1'b0;
      search_frame <= '0;
      search_advance <= '0;
      search_apply <= '1;
      drop_event <= 1'b0;
      previous_frame_left <= 5'd0;
      engine_idle <= 1'b1;
    end else begin
      latch_seen <= frame_latch;
      search_frame <= {4{frame_latch}};
      search_advance <= {4{!engine_idle_next && (frame_latch || idle_due)}};
      search_apply <= {4{frame_latch || engine_idle_next}};
      drop_event <= segment_dropped;
      if (latch_seen && frame_count < 10'(FRAME_END_COUNT)) begin
        previous_frame_left <= 5'(FRAME_END_COUNT - 1 - int'(frame_count));
      end else if (previous_frame_left != 5'd0) begin
        previous_frame_left <= previous_frame_left - 5'd1;
      end
      engine_idle <= engine_idle_next;
    end
  end

  // frame count, which rests at all ones long after a frame
  logic count_clk;
  logic epoch_clk;

  acq_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (latch_seen | (frame_count != '1) | ~frame_rst_n),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!frame_rst_n) begin
      frame_count <= '1;
    end else if (latch_seen) begin
      frame_count <= 10'd2;
    end else begin
      frame_count <= frame_count + 10'd1;
    end
  end

  acq_clock_gate u_epoch_gate (
    .clk         (clk),
    .enable      (latch_seen | ~frame_rst_n),
    .test_enable (test_enable),
    .gated_clk   (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (!frame_rst_n) begin
      epoch_value <= '0;
    end else begin
      epoch_value <= frame_epoch;
    end
  end

  // The advance closes the frame just run, at the next latch or when the
  // engine goes idle, whichever comes first. A start or stop is applied at
  // a latch, or at once while the engine is idle. Both go to the search
  // table from registers, set a cycle ahead: idle_due is an idle event in
  // the next cycle.
  assign idle_event = frame_age == 10'(IDLE_COUNT) && !engine_idle;
  assign idle_due = !latch_seen && frame_count == 10'(IDLE_COUNT - 1);
  assign engine_idle_next = !latch_seen && (idle_event || engine_idle);

  // A latch comes up to 20 cycles before the previous frame has ended, so
  // we count that frame's last cycles apart for the STATUS bit. In the cycle
  // after the latch they are not loaded yet, but the count register still
  // holds the old frame's count plus one, which gives the same answer.
  assign frame_running = (frame_age >= 10'(FRAME_LEAD) && frame_age < 10'(FRAME_END_COUNT))
                         || previous_frame_left != 5'd0
                         || (latch_seen && frame_count < 10'(FRAME_END_COUNT));

  // The loader holds in the latch cycle itself, before our copies have seen
  // the latch, so the latch reaches the hold directly.
  assign context_hold = frame_latch || frame_age < 10'(HOLD_COUNT);

  // command sequencer
  typedef enum logic [2:0] {
    COMMAND_TAKE,
    COMMAND_APPLY,
    COMMAND_CHECK,
    COMMAND_READ,
    COMMAND_LOAD
  } command_phase_t;

  command_phase_t phase;
  command_phase_t next_phase;
  logic           command_take;
  logic           command_write;
  logic [11:2]    command_offset;
  logic [31:0]    command_data;
  logic           reply_abort;
  logic           loader_busy;

  assign command_take = cmd_valid && cmd_ready && !queue_reset;

  // offset decode
  logic is_id;
  logic is_status;
  logic is_samples;
  logic is_command;
  logic is_context_a;
  logic is_context_b;
  logic is_context_load;
  logic is_code;
  logic is_code_load;
  logic is_search;
  logic is_state;

  assign is_id = command_offset == 10'h000;
  assign is_status = command_offset == 10'h001;
  assign is_samples = command_offset == 10'h002;
  assign is_command = command_offset == 10'h003;
  assign is_context_a = command_offset[11:5] == 7'b0000010;
  assign is_context_b = command_offset[11:5] == 7'b0000011;
  assign is_context_load = command_offset == 10'h020;
  assign is_code = command_offset[11:4] == 8'b00001100;
  assign is_code_load = command_offset == 10'h034;
  assign is_search = command_offset[11:7] == 5'b00010;
  assign is_state = command_offset[11:7] == 5'b00011;

  logic [4:0] search_index;
  logic [2:0] staging_index;
  logic [1:0] code_index;

  assign search_index = command_offset[6:2];
  assign staging_index = command_offset[4:2];
  assign code_index = command_offset[3:2];

  // command fields
  logic [4:0] command_search;
  logic [1:0] command_operation;
  logic [2:0] load_bank;
  logic [4:0] load_slot;
  logic       load_slot_valid;

  assign command_search = command_data[4:0];
  assign command_operation = command_data[9:8];
  assign load_bank = command_data[10:8];
  assign load_slot = command_data[4:0];
  assign load_slot_valid = load_slot < 5'(SLOTS);

  // staging registers
  logic [7:0][31:0] context_a;
  logic [7:0][31:0] context_b;
  logic [3:0][31:0] code_word;

  // search table
  logic [SEARCHES-1:0][31:0] search_setup;
  logic [SEARCHES-1:0][1:0]  search_state;
  logic [SEARCHES-1:0]       start_pending;
  logic [SEARCHES-1:0]       coherent_first;
  logic [SEARCHES-1:0]       coherent_last;
  logic [SEARCHES-1:0]       noncoherent_first;
  logic [SEARCHES-1:0]       noncoherent_last;
  logic [SEARCHES-1:0]       dwell_under_way;
  logic [SEARCHES-1:0]       setup_write;
  logic [SEARCHES-1:0]       start_command;
  logic [SEARCHES-1:0]       stop_command;

  // context table
  logic [BANKS-1:0][SLOTS-1:0][4:0] context_search;
  logic [BANKS-1:0][SLOTS-1:0]      context_member;
  logic [4:0]                       staged_search;
  logic                             staged_member;
  logic                             load_accepted;

  assign staged_search = context_b[(B_SEARCH / 32)][B_SEARCH % 32 +: 5];
  assign staged_member = context_b[(B_MEMBER / 32)][B_MEMBER % 32];

  // flags
  logic overrun_flag;
  logic command_error;

  // checks on the addressed search
  logic setup_allowed;
  logic start_allowed;
  logic present_free;
  logic staged_free;

  assign setup_allowed = search_state[search_index] == IDLE && !start_pending[search_index];
  // The context's present and staged searches come as registered one-hot
  // decodes (present_hit, staged_hit), which are empty for a non-member.
  logic [SEARCHES-1:0] present_hit;
  logic [SEARCHES-1:0] staged_hit;
  logic [SEARCHES-1:0] search_busy;

  always_comb begin
    for (int n = 0; n < SEARCHES; n++) begin
      search_busy[n] = search_state[n] != IDLE || start_pending[n];
    end
  end

  assign present_free = (present_hit & search_busy) == '0;
  assign staged_free = (staged_hit & search_busy) == '0;
  assign load_accepted = present_free && staged_free;

  logic apply_write;
  logic apply_read;
  logic error_event;
  logic loader_start;
  logic loader_code;
  logic table_update;

  assign apply_write = phase == COMMAND_APPLY && command_write;
  assign apply_read = phase == COMMAND_APPLY && !command_write;
  assign table_update = phase == COMMAND_CHECK && load_accepted;

  // A set-up write tests the addressed search's own state rather than the
  // selected one, so that it is early enough for the search's clock gate.
  always_comb begin
    for (int n = 0; n < SEARCHES; n++) begin
      setup_write[n] = apply_write && is_search && search_index == 5'(n) && !search_busy[n];
    end
  end

  always_comb begin
    next_phase = phase;
    error_event = 1'b0;
    loader_start = 1'b0;
    loader_code = 1'b0;
    start_command = '0;
    stop_command = '0;
    case (phase)
      COMMAND_TAKE: begin
        if (command_take) begin
          next_phase = COMMAND_APPLY;
        end
      end
      COMMAND_APPLY: begin
        next_phase = COMMAND_TAKE;
        if (!command_write) begin
          next_phase = COMMAND_READ;
        end else if (is_command) begin
          if (command_operation == 2'd1 && start_allowed) begin
            start_command[command_search] = 1'b1;
          end else if (command_operation == 2'd2) begin
            stop_command[command_search] = 1'b1;
          end else begin
            error_event = 1'b1;
          end
        end else if (is_search) begin
          if (!setup_allowed) begin
            error_event = 1'b1;
          end
        end else if (is_context_load) begin
          if (load_slot_valid) begin
            next_phase = COMMAND_CHECK;
          end else begin
            error_event = 1'b1;
          end
        end else if (is_code_load) begin
          loader_start = 1'b1;
          loader_code = 1'b1;
          next_phase = COMMAND_LOAD;
        end
      end
      COMMAND_CHECK: begin
        if (load_accepted) begin
          loader_start = 1'b1;
          next_phase = COMMAND_LOAD;
        end else begin
          error_event = 1'b1;
          next_phase = COMMAND_TAKE;
        end
      end
      COMMAND_READ: begin
        next_phase = COMMAND_TAKE;
      end
      COMMAND_LOAD: begin
        if (!loader_busy) begin
          next_phase = COMMAND_TAKE;
        end
      end
      default: begin
        next_phase = COMMAND_TAKE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!command_rst_n) begin
      phase <= COMMAND_TAKE;
      cmd_ready <= 1'b0;
      reply_valid <= 1'b0;
      reply_abort <= 1'b0;
    end else begin
      phase <= next_phase;
      cmd_ready <= next_phase == COMMAND_TAKE && !queue_reset;
      reply_valid <= phase == COMMAND_READ && !reply_abort && !queue_reset;
      reply_abort <= phase != COMMAND_TAKE && (reply_abort || queue_reset);
    end
  end

  // A start's member count is read as the command is taken. Only a context
  // load writes the counts, and it does so before the next command is taken.
  logic take_clk;

  acq_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (command_take | ~command_rst_n),
    .test_enable (test_enable),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    command_write <= cmd_write;
    command_offset <= cmd_offset;
    command_data <= cmd_wdata;
    start_allowed <= member_count[cmd_wdata[4:0]] != 8'd0;
  end

  // register reads, in two steps
  logic [31:0] read_table_word;
  logic [31:0] read_staging_word;
  logic [31:0] read_other_word;
  logic        read_table;
  logic        read_staging;
  logic        read_clk;
  logic        reply_clk;

  acq_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (apply_read | ~command_rst_n),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_table <= is_search || is_state;
    read_staging <= is_context_a || is_context_b || is_code;
    if (is_state) begin
      read_table_word <= {27'd0, start_pending[search_index], generation[search_index], search_state[search_index]};
    end else begin
      read_table_word <= search_setup[search_index];
    end
    if (is_context_a) begin
      read_staging_word <= context_a[staging_index];
    end else if (is_context_b) begin
      read_staging_word <= context_b[staging_index];
    end else begin
      read_staging_word <= code_word[code_index];
    end
    if (is_id) begin
      read_other_word <= ID_VALUE;
    end else if (is_status) begin
      read_other_word <= {28'd0, engine_idle, frame_running, command_error, overrun_flag};
    end else if (is_samples) begin
      read_other_word <= sample_count;
    end else begin
      read_other_word <= '0;
    end
  end

  acq_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      ((phase == COMMAND_READ) | ~command_rst_n),
    .test_enable (test_enable),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (!command_rst_n) begin
      reply_data <= '0;
    end else if (read_table) begin
      reply_data <= read_table_word;
    end else if (read_staging) begin
      reply_data <= read_staging_word;
    end else begin
      reply_data <= read_other_word;
    end
  end

  // staging registers, one clock gate a word
  for (genvar index = 0; index < 8; index++) begin : g_staging
    logic context_a_clk;
    logic context_b_clk;

    acq_clock_gate u_context_a_gate (
      .clk         (clk),
      .enable      ((apply_write && is_context_a && staging_index == 3'(index)) | ~command_rst_n),
      .test_enable (test_enable),
      .gated_clk   (context_a_clk)
    );

    always_ff @(posedge context_a_clk) begin
      if (!command_rst_n) begin
        context_a[index] <= '0;
      end else begin
        context_a[index] <= command_data;
      end
    end

    acq_clock_gate u_context_b_gate (
      .clk         (clk),
      .enable      ((apply_write && is_context_b && staging_index == 3'(index)) | ~command_rst_n),
      .test_enable (test_enable),
      .gated_clk   (context_b_clk)
    );

    always_ff @(posedge context_b_clk) begin
      if (!command_rst_n) begin
        context_b[index] <= '0;
      end else begin
        context_b[index] <= command_data;
      end
    end
  end

  for (genvar index = 0; index < 4; index++) begin : g_code
    logic code_clk;

    acq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((apply_write && is_code && code_index == 2'(index)) | ~command_rst_n),
      .test_enable (test_enable),
      .gated_clk   (code_clk)
    );

    always_ff @(posedge code_clk) begin
      if (!command_rst_n) begin
        code_word[index] <= '0;
      end else begin
        code_word[index] <= command_data;
      end
    end
  end

  // flags
  always_ff @(posedge clk) begin
    if (!command_rst_n) begin
      overrun_flag <= 1'b0;
      command_error <= 1'b0;
    end else begin
      if (drop_event) begin
        overrun_flag <= 1'b1;
      end else if (apply_write && is_status && command_data[0]) begin
        overrun_flag <= 1'b0;
      end
      if (error_event) begin
        command_error <= 1'b1;
      end else if (apply_write && is_status && command_data[1]) begin
        command_error <= 1'b0;
      end
    end
  end

  // Context table. A context load looks up the context's present search in
  // two steps: the slot's column of every bank when the command is taken,
  // then the bank in the apply cycle. Nothing writes the table in between.
  logic [BANKS-1:0][4:0] column_search;
  logic [BANKS-1:0]      column_member;

  always_ff @(posedge take_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      column_search[bank] <= '0;
      column_member[bank] <= 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (cmd_wdata[4:0] == 5'(slot)) begin
          column_search[bank] <= context_search[bank][slot];
          column_member[bank] <= context_member[bank][slot];
        end
      end
    end
  end

  logic present_clk;

  acq_clock_gate u_present_gate (
    .clk         (clk),
    .enable      ((apply_write && is_context_load) | ~command_rst_n),
    .test_enable (test_enable),
    .gated_clk   (present_clk)
  );

  always_ff @(posedge present_clk) begin
    for (int n = 0; n < SEARCHES; n++) begin
      present_hit[n] <= column_member[load_bank] && column_search[load_bank] == 5'(n);
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < SEARCHES; n++) begin
      staged_hit[n] <= staged_member && staged_search == 5'(n);
    end
  end

  // The table and the member counts are written in the cycle after the
  // check. The searches that the load touches are idle with no start
  // pending, so no start reads their counts in that cycle.
  logic table_write;

  always_ff @(posedge clk) begin
    if (!table_rst_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= table_update;
    end
  end

  // context table, one clock gate an entry
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_context
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic entry_clk;

      acq_clock_gate u_gate (
        .clk         (clk),
        .enable      ((table_write && load_bank == 3'(bank) && load_slot == 5'(slot)) | ~table_rst_n),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!table_rst_n) begin
          context_search[bank][slot] <= '0;
          context_member[bank][slot] <= 1'b0;
        end else begin
          context_search[bank][slot] <= staged_search;
          context_member[bank][slot] <= staged_member;
        end
      end
    end
  end

  logic member_clk;

  acq_clock_gate u_member_gate (
    .clk         (clk),
    .enable      (table_write | ~table_rst_n),
    .test_enable (test_enable),
    .gated_clk   (member_clk)
  );

  always_ff @(posedge member_clk) begin
    if (!table_rst_n) begin
      member_count <= '0;
    end else begin
      for (int n = 0; n < SEARCHES; n++) begin
        member_count[n] <= member_count[n] + 8'(staged_hit[n]) - 8'(present_hit[n]);
      end
    end
  end

  // search table
  for (genvar n = 0; n < SEARCHES; n++) begin : g_search
    acq_search u_search (
      .clk               (clk),
      .rst_n             (search_rst_n[n / 8]),
      .test_enable       (test_enable),
      .setup_write       (setup_write[n]),
      .setup_data        (command_data),
      .command_start     (start_command[n]),
      .command_stop      (stop_command[n]),
      .frame_advance     (search_advance[n / 8]),
      .apply_pending     (search_apply[n / 8]),
      .frame_start       (search_frame[n / 8]),
      .merge_busy        (merge_busy[n]),
      .report_sent       (report_sent[n]),
      .setup             (search_setup[n]),
      .state             (search_state[n]),
      .generation        (generation[n]),
      .start_pending     (start_pending[n]),
      .coherent_first    (coherent_first[n]),
      .coherent_last     (coherent_last[n]),
      .noncoherent_first (noncoherent_first[n]),
      .noncoherent_last  (noncoherent_last[n]),
      .dwell_under_way   (dwell_under_way[n]),
      .merge_load        (merge_load[n]),
      .merge_clear       (merge_clear[n]),
      .epoch_capture     (epoch_capture[n])
    );
  end

  // Drops are taken one cycle late, in step with the latch, so that a drop
  // just after a latch sees that frame's search state.
  always_ff @(posedge clk) begin
    if (!frame_rst_n) begin
      overrun_set <= '0;
    end else begin
      overrun_set <= drop_event ? dwell_under_way : '0;
    end
  end

  // slot control inputs
  logic [SEARCHES-1:0]      search_run;
  logic [SEARCHES-1:0]      search_accumulate;
  logic [SEARCHES-1:0][2:0] coherent_shift;
  logic [SEARCHES-1:0][3:0] noncoherent_shift;

  always_comb begin
    for (int n = 0; n < SEARCHES; n++) begin
      search_run[n] = search_state[n] != IDLE;
      search_accumulate[n] = search_state[n] == RUNNING;
      coherent_shift[n] = search_setup[n][26:24];
      noncoherent_shift[n] = search_setup[n][30:27];
      repeat_search[n] = search_setup[n][31];
    end
  end

  acq_slot_control u_slot_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (test_enable),
    .frame_latch       (frame_latch),
    .context_search    (context_search),
    .context_member    (context_member),
    .search_run        (search_run),
    .search_accumulate (search_accumulate),
    .coherent_first    (coherent_first),
    .coherent_last     (coherent_last),
    .noncoherent_first (noncoherent_first),
    .noncoherent_last  (noncoherent_last),
    .coherent_shift    (coherent_shift),
    .noncoherent_shift (noncoherent_shift),
    .generation        (generation),
    .ld_run            (ld_run),
    .ld_acc            (ld_acc),
    .ld_coh_first      (ld_coh_first),
    .ld_coh_last       (ld_coh_last),
    .ld_nc_first       (ld_nc_first),
    .ld_nc_last        (ld_nc_last),
    .ld_coh_shift      (ld_coh_shift),
    .ld_nc_shift       (ld_nc_shift),
    .ld_search         (ld_search),
    .ld_tag            (ld_tag)
  );

  // context and code loads
  acq_loader u_loader (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .start        (loader_start),
    .code_load    (loader_code),
    .bank         (load_bank),
    .address      (command_data[7:0]),
    .context_hold (context_hold),
    .busy         (loader_busy),
    .context_a    (context_a),
    .context_b    (context_b),
    .code_word    (code_word),
    .ld_valid     (ld_valid),
    .ld_code      (ld_code),
    .ld_commit    (ld_commit),
    .ld_addr      (ld_addr),
    .ld_index     (ld_index),
    .ld_data      (ld_data)
  );

endmodule
