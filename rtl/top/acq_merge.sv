// We take records from the banks in turn, one bank a cycle, and merge each
// into its search's entry, where the larger peak wins and equal peaks go to
// the lower bank, then the lower slot. Each bank's record is registered beside
// the merge, and the bank is selected as the entry is read. The record is
// compared in the next cycle and the winner written a cycle after the
// compare, so a record that follows one of the same search takes the best from
// the compare before it or, one cycle further back, from the pending write.
// Once the last record due is in, the entry holds a finished report until the
// report queue takes it.
module acq_merge
  import acq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // bank record ports
  input  logic [BANKS-1:0]              rec_valid,
  output logic [BANKS-1:0]              rec_ready,
  input  logic [BANKS-1:0][4:0]         rec_slot,
  input  logic [BANKS-1:0][4:0]         rec_search,
  input  logic [BANKS-1:0][1:0]         rec_tag,
  input  logic [BANKS-1:0][1:0]         rec_flags,
  input  logic [BANKS-1:0][31:0]        rec_peak,
  input  logic [BANKS-1:0][31:0]        rec_noise,
  input  logic [BANKS-1:0][PHASE_W-1:0] rec_phase,

  // scheduler requests
  input  logic [SEARCHES-1:0]      merge_load,
  input  logic [SEARCHES-1:0]      merge_clear,
  input  logic [SEARCHES-1:0]      epoch_capture,
  input  logic [SEARCHES-1:0]      overrun_set,
  input  logic [31:0]              epoch_value,
  input  logic [SEARCHES-1:0][7:0] member_count,
  input  logic [SEARCHES-1:0][1:0] generation,
  input  logic [SEARCHES-1:0]      repeat_search,
  output logic [SEARCHES-1:0]      merge_busy,
  output logic [SEARCHES-1:0]      report_sent,

  // report queue
  output logic         report_valid,
  input  logic         report_ready,
  output logic [127:0] report_data
);

  localparam int KEY_W = 32 + 3 + 5;

  // entries
  logic [SEARCHES-1:0][7:0]         entry_count;
  logic [SEARCHES-1:0]              entry_finished;
  logic [SEARCHES-1:0]              entry_has_best;
  logic [SEARCHES-1:0][31:0]        entry_peak;
  logic [SEARCHES-1:0][31:0]        entry_noise;
  logic [SEARCHES-1:0][PHASE_W-1:0] entry_phase;
  logic [SEARCHES-1:0][2:0]         entry_bank;
  logic [SEARCHES-1:0][4:0]         entry_slot;
  logic [SEARCHES-1:0][1:0]         entry_flags;
  logic [SEARCHES-1:0][31:0]        entry_epoch;
  logic [SEARCHES-1:0]              entry_repeat;
  logic [SEARCHES-1:0]              entry_overrun;

  logic [SEARCHES-1:0] request_hit;

  assign request_hit = merge_load | merge_clear;

  always_comb begin
    for (int n = 0; n < SEARCHES; n++) begin
      merge_busy[n] = entry_count[n] != 8'd0 || entry_finished[n];
    end
  end

  // Local reset copies, a cycle behind the port. The bank rotation stays on
  // the port reset, since it runs freely and must restart in a fixed cycle
  // after the reset, and it takes no record once the reset has reached us.
  (* keep *) logic intake_rst_n;
  (* keep *) logic entry_rst_n;

  always_ff @(posedge clk) begin
    intake_rst_n <= rst_n;
    entry_rst_n <= rst_n;
  end

  // record intake, bank by bank
  logic [2:0] serve_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serve_bank <= 3'(BANKS - 1);
      rec_ready <= '0;
    end else begin
      serve_bank <= serve_bank + 3'd1;
      rec_ready <= BANKS'(1) << (serve_bank + 3'd1);
    end
  end

  // Every bank's record outputs are registered here, so the far bank pins
  // see a single flop and the bank select works on local copies. The served
  // bank's record is selected straight into the entry read.
  logic [BANKS-1:0]              port_taken;
  logic [2:0]                    port_bank;
  logic [BANKS-1:0][4:0]         port_search;
  logic [BANKS-1:0][1:0]         port_tag;
  logic [BANKS-1:0][4:0]         port_slot;
  logic [BANKS-1:0][1:0]         port_flags;
  logic [BANKS-1:0][31:0]        port_peak;
  logic [BANKS-1:0][31:0]        port_noise;
  logic [BANKS-1:0][PHASE_W-1:0] port_phase;

  always_ff @(posedge clk) begin
    if (!intake_rst_n) begin
      port_taken <= '0;
    end else begin
      port_taken <= rec_valid & rec_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_bank <= serve_bank;
  end

  // A bank's copy is read only in the cycle after the bank is served, so it
  // loads only when rec_ready is 1 and the intake sees the same values as
  // with a copy that loads in every cycle.
  for (genvar b = 0; b < BANKS; b++) begin : g_port
    logic port_clk;

    acq_clock_gate u_gate (
      .clk         (clk),
      .enable      (rec_ready[b] | ~intake_rst_n),
      .test_enable (test_enable),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_search[b] <= rec_search[b];
      port_tag[b] <= rec_tag[b];
      port_slot[b] <= rec_slot[b];
      port_flags[b] <= rec_flags[b];
      port_peak[b] <= rec_peak[b];
      port_noise[b] <= rec_noise[b];
      port_phase[b] <= rec_phase[b];
    end
  end

  logic               intake_valid;
  logic [4:0]         intake_search;
  logic [1:0]         intake_tag;
  logic [2:0]         intake_bank;
  logic [4:0]         intake_slot;
  logic [1:0]         intake_flags;
  logic [31:0]        intake_peak;
  logic [31:0]        intake_noise;
  logic [PHASE_W-1:0] intake_phase;

  assign intake_valid = port_taken[port_bank];
  assign intake_search = port_search[port_bank];
  assign intake_tag = port_tag[port_bank];
  assign intake_bank = port_bank;
  assign intake_slot = port_slot[port_bank];
  assign intake_flags = port_flags[port_bank];
  assign intake_peak = port_peak[port_bank];
  assign intake_noise = port_noise[port_bank];
  assign intake_phase = port_phase[port_bank];

  // entry read. A record whose search gets a load or clear in this cycle
  // read the entry too early, and is dropped. The peak of a record compared
  // in the last cycle is not in the entry yet, so its key is taken from the
  // pending write.
  logic               merge_valid;
  logic               merge_current;
  logic [4:0]         merge_search;
  logic [2:0]         merge_bank;
  logic [4:0]         merge_slot;
  logic [1:0]         merge_flags;
  logic [31:0]        merge_peak;
  logic [31:0]        merge_noise;
  logic [PHASE_W-1:0] merge_phase;
  logic [KEY_W-1:0]   read_key;
  logic               read_has_best;
  logic [7:0]         read_count;
  logic               follow;

  logic               update_valid;
  logic               update_better;
  logic [4:0]         update_search;
  logic [KEY_W-1:0]   update_key;
  logic [7:0]         update_count;
  logic [2:0]         update_bank;
  logic [4:0]         update_slot;
  logic [1:0]         update_flags;
  logic [31:0]        update_peak;
  logic [31:0]        update_noise;
  logic [PHASE_W-1:0] update_phase;

  always_ff @(posedge clk) begin
    if (!intake_rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= intake_valid && !request_hit[intake_search];
    end
  end

  // Bank and slot are stored inverted in the key, so that one unsigned
  // compare gives the larger peak and then the lower bank and slot.
  always_ff @(posedge clk) begin
    merge_current <= intake_tag == generation[intake_search];
    follow <= intake_search == merge_search;
    merge_search <= intake_search;
    merge_bank <= intake_bank;
    merge_slot <= intake_slot;
    merge_flags <= intake_flags;
    merge_peak <= intake_peak;
    merge_noise <= intake_noise;
    merge_phase <= intake_phase;
    if (update_valid && update_search == intake_search) begin
      read_key <= update_key;
    end else begin
      read_key <= {entry_peak[intake_search], ~entry_bank[intake_search], ~entry_slot[intake_search]};
    end
    read_has_best <= entry_has_best[intake_search];
    read_count <= entry_count[intake_search];
  end

  // Compare, with the result of the previous compare forwarded. Whether the
  // record follows one of its own search (follow) is known a cycle ahead, and
  // the record is compared with both keys before the choice.
  logic               forward;
  logic [KEY_W-1:0]   best_key;
  logic               best_present;
  logic [7:0]         due_count;
  logic [KEY_W-1:0]   record_key;
  logic               above_read;
  logic               above_update;
  logic               accept;
  logic               better;
  logic [7:0]         remaining;

  assign forward = update_valid && follow;
  assign best_key = forward ? update_key : read_key;
  assign best_present = forward || read_has_best;
  assign due_count = forward ? update_count : read_count;
  assign record_key = {merge_peak, ~merge_bank, ~merge_slot};
  assign above_read = record_key > read_key;
  assign above_update = record_key > update_key;
  assign accept = merge_valid && merge_current && due_count != 8'd0 && !request_hit[merge_search];
  assign better = !best_present || (forward ? above_update : above_read);
  assign remaining = due_count - 8'd1;

  always_ff @(posedge clk) begin
    if (!intake_rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    update_better <= better;
    update_search <= merge_search;
    update_key <= better ? record_key : best_key;
    update_count <= remaining;
    update_bank <= merge_bank;
    update_slot <= merge_slot;
    update_flags <= merge_flags;
    update_peak <= merge_peak;
    update_noise <= merge_noise;
    update_phase <= merge_phase;
  end

  // report selection, lowest finished search first
  logic       pick_valid;
  logic [4:0] pick_search;
  logic [4:0] lowest_finished;
  logic [4:0] report_search;

  always_comb begin
    lowest_finished = 5'd0;
    for (int n = SEARCHES - 1; n >= 0; n--) begin
      if (entry_finished[n]) begin
        lowest_finished = 5'(n);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!intake_rst_n) begin
      pick_valid <= 1'b0;
      report_valid <= 1'b0;
      report_sent <= '0;
    end else begin
      for (int n = 0; n < SEARCHES; n++) begin
        report_sent[n] <= report_valid && report_ready && report_search == 5'(n);
      end
      if (report_valid && report_ready) begin
        report_valid <= 1'b0;
      end else if (pick_valid && !report_valid) begin
        report_valid <= 1'b1;
      end
      if (pick_valid && !report_valid) begin
        pick_valid <= 1'b0;
      end else if (!pick_valid && !report_valid && entry_finished != '0) begin
        pick_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!pick_valid && !report_valid) begin
      pick_search <= lowest_finished;
    end
  end

  logic report_clk;

  acq_clock_gate u_report_gate (
    .clk         (clk),
    .enable      ((pick_valid && !report_valid) | ~intake_rst_n),
    .test_enable (test_enable),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    report_search <= pick_search;
    report_data[R_EPOCH +: 32] <= entry_epoch[pick_search];
    report_data[R_NOISE +: 32] <= entry_noise[pick_search];
    report_data[R_PEAK +: 32] <= entry_peak[pick_search];
    report_data[R_PHASE +: PHASE_W] <= entry_phase[pick_search];
    report_data[R_BANK +: 3] <= entry_bank[pick_search];
    report_data[R_SLOT +: 5] <= entry_slot[pick_search];
    report_data[R_SEARCH +: 5] <= pick_search;
    report_data[R_FLAGS +: 6] <= {generation[pick_search], entry_repeat[pick_search],
                                  entry_flags[pick_search], entry_overrun[pick_search]};
  end

  // Entry counts: a load or clear from the scheduler comes before a record.
  // The count moves in the cycle of the compare, the best record a cycle later.
  // The finished, repeat and overrun flags share one gate, which opens for
  // any record, report or request.
  logic report_taken;
  logic flag_clk;

  assign report_taken = report_valid && report_ready;

  acq_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (merge_valid | report_taken | (|merge_load) | (|overrun_set) | ~entry_rst_n),
    .test_enable (test_enable),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (!entry_rst_n) begin
      entry_finished <= '0;
    end else begin
      for (int n = 0; n < SEARCHES; n++) begin
        if (accept && merge_search == 5'(n) && remaining == 8'd0) begin
          entry_finished[n] <= 1'b1;
        end else if (report_taken && report_search == 5'(n)) begin
          entry_finished[n] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge flag_clk) begin
    for (int n = 0; n < SEARCHES; n++) begin
      if (merge_load[n]) begin
        entry_repeat[n] <= repeat_search[n];
        entry_overrun[n] <= 1'b0;
      end else if (overrun_set[n]) begin
        entry_overrun[n] <= 1'b1;
      end
    end
  end

  // Entries, three clock gates each. The count gate takes the accept apart:
  // each entry tests the requests of its own search instead of selecting
  // them by the record's search, and the due count is tested before the
  // forwarding choice, which keeps the enable early in the cycle.
  logic record_due;

  assign record_due = merge_valid && merge_current && (forward ? update_count != 8'd0 : read_count != 8'd0);

  for (genvar n = 0; n < SEARCHES; n++) begin : g_entry
    logic count_load;
    logic record_load;
    logic count_clk;
    logic record_clk;
    logic epoch_clk;

    assign count_load = merge_load[n] || (merge_clear[n] && !entry_finished[n])
                        || (record_due && merge_search == 5'(n) && !request_hit[n]);
    assign record_load = update_valid && update_better && update_search == 5'(n);

    acq_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_load | ~entry_rst_n),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!entry_rst_n) begin
        entry_count[n] <= 8'd0;
        entry_has_best[n] <= 1'b0;
      end else if (merge_load[n]) begin
        entry_count[n] <= member_count[n];
        entry_has_best[n] <= 1'b0;
      end else if (merge_clear[n] && !entry_finished[n]) begin
        entry_count[n] <= 8'd0;
        entry_has_best[n] <= 1'b0;
      end else begin
        entry_count[n] <= remaining;
        entry_has_best[n] <= 1'b1;
      end
    end

    acq_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_load | ~entry_rst_n),
      .test_enable (test_enable),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      entry_peak[n] <= update_peak;
      entry_noise[n] <= update_noise;
      entry_phase[n] <= update_phase;
      entry_bank[n] <= update_bank;
      entry_slot[n] <= update_slot;
      entry_flags[n] <= update_flags;
    end

    acq_clock_gate u_epoch_gate (
      .clk         (clk),
      .enable      (epoch_capture[n] | ~entry_rst_n),
      .test_enable (test_enable),
      .gated_clk   (epoch_clk)
    );

    always_ff @(posedge epoch_clk) begin
      entry_epoch[n] <= epoch_value;
    end
  end

endmodule
