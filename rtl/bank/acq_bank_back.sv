// Bank back end: lanes, drain, coherent and noncoherent accumulators, peak
// detector and record queue. Each slot's lane sums leave through the drain one
// group a cycle, and every later unit works on the slot for under 24 cycles,
// so the units form one pipeline that keeps up with a context every slot.
module acq_bank_back
  import acq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,

  input  logic                     lane_valid,
  input  logic                     lane_first,
  input  logic                     lane_last,
  input  logic signed [WIPE_W-1:0] lane_wi,
  input  logic signed [WIPE_W-1:0] lane_wq,
  input  logic [LANES-1:0]         lane_window,
  input  logic [4:0]               lane_slot,
  input  logic                     lane_coh_first,
  input  logic                     lane_coh_last,
  input  logic                     lane_nc_first,
  input  logic                     lane_nc_last,
  input  logic [2:0]               lane_coh_shift,
  input  logic [4:0]               lane_nc_shift,
  input  logic [4:0]               lane_search,
  input  logic [1:0]               lane_tag,
  input  logic [PHASE_W-1:0]       lane_dwell_position,
  input  logic [1:0]               lane_system,

  output logic                     rec_valid,
  input  logic                     rec_ready,
  output logic [4:0]               rec_slot,
  output logic [4:0]               rec_search,
  output logic [1:0]               rec_tag,
  output logic [31:0]              rec_peak,
  output logic [PHASE_W-1:0]       rec_phase,
  output logic [31:0]              rec_noise,
  output logic [1:0]               rec_flags
);

  localparam int GROUP_W = $clog2(GROUPS);

  logic test_enable;

  logic last_sample;
  logic drain_load;
  logic [4:0] slot;
  logic [7:0] word_base;
  logic coherent_first;
  logic coherent_last;
  logic noncoherent_first;
  logic noncoherent_last;
  logic [2:0] coherent_shift;
  logic [4:0] noncoherent_shift;
  logic [4:0] search;
  logic [1:0] tag;
  logic [PHASE_W-1:0] dwell_position;
  logic [1:0] system;

  logic [GROUPS-1:0][7:0][SEG_W-1:0] lane_sum_i;
  logic [GROUPS-1:0][7:0][SEG_W-1:0] lane_sum_q;
  logic [7:0][SEG_W-1:0] drain_i;
  logic [7:0][SEG_W-1:0] drain_q;
  logic drain_advance;

  logic coherent_enable;
  logic coherent_write;
  logic [7:0] coherent_address;
  logic [8*COH_W-1:0] coherent_write_i;
  logic [8*COH_W-1:0] coherent_write_q;
  logic [8*COH_W-1:0] coherent_read_i;
  logic [8*COH_W-1:0] coherent_read_q;
  logic coherent_clip;
  logic [4:0] coherent_clip_slot;
  logic dump_start;
  logic dump_valid;
  logic [GROUP_W-1:0] dump_group;

  logic noncoherent_enable;
  logic noncoherent_write;
  logic [7:0] noncoherent_address;
  logic [4*NC_W-1:0] noncoherent_write_a;
  logic [4*NC_W-1:0] noncoherent_write_b;
  logic [4*NC_W-1:0] noncoherent_read_a;
  logic [4*NC_W-1:0] noncoherent_read_b;
  logic noncoherent_clip;
  logic [4:0] noncoherent_clip_slot;
  logic peak_start;
  logic peak_valid;
  logic [GROUP_W-1:0] peak_group;

  logic record_valid;
  logic [4:0] record_slot;
  logic [4:0] record_search;
  logic [1:0] record_tag;
  logic [NC_W-1:0] record_peak;
  logic [PHASE_W-1:0] record_phase;
  logic [NC_W-1:0] record_noise;
  logic [1:0] record_flags;

  assign test_enable = scan_en | test_mode;

  // local resets, one for the lanes and drain, one for the accumulators onward
  (* keep *) logic lane_rst_n;
  (* keep *) logic back_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
    back_rst_n <= rst_n;
  end

  // The slot control is captured with the slot's last sample and holds for
  // 23 cycles. Each unit copies it one cycle before the slot's group 0 reaches
  // the unit, which is at most 11 cycles after the drain loads.
  always_ff @(posedge clk) begin
    if (!back_rst_n) begin
      last_sample <= 1'b0;
      drain_load <= 1'b0;
    end else begin
      last_sample <= lane_valid & lane_last;
      drain_load <= last_sample;
    end
  end

  // slot control
  logic control_clk;

  acq_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((lane_valid & lane_last) | ~back_rst_n),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    slot <= lane_slot;
    word_base <= 8'(lane_slot * GROUPS);
    coherent_first <= lane_coh_first;
    coherent_last <= lane_coh_last;
    noncoherent_first <= lane_nc_first;
    noncoherent_last <= lane_nc_last;
    coherent_shift <= lane_coh_shift;
    noncoherent_shift <= lane_nc_shift;
    search <= lane_search;
    tag <= lane_tag;
    dwell_position <= lane_dwell_position;
    system <= lane_system;
  end

  // lanes
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    acq_lane_group u_lanes (
      .clk          (clk),
      .rst_n        (lane_rst_n),
      .test_enable  (test_enable),
      .sample_valid (lane_valid),
      .sample_first (lane_first),
      .sample_i     (lane_wi),
      .sample_q     (lane_wq),
      .window       (lane_window[8*group +: 8]),
      .sum_i        (lane_sum_i[group]),
      .sum_q        (lane_sum_q[group])
    );
  end

  acq_drain u_drain (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .test_enable (test_enable),
    .load        (drain_load),
    .advance     (drain_advance),
    .lane_sum_i  (lane_sum_i),
    .lane_sum_q  (lane_sum_q),
    .head_i      (drain_i),
    .head_q      (drain_q)
  );

  // coherent accumulate
  acq_coherent u_coherent (
    .clk            (clk),
    .rst_n          (back_rst_n),
    .test_enable    (test_enable),
    .start          (drain_load),
    .slot           (slot),
    .word_base      (word_base),
    .coherent_first (coherent_first),
    .coherent_last  (coherent_last),
    .coherent_shift (coherent_shift),
    .drain_i        (drain_i),
    .drain_q        (drain_q),
    .drain_advance  (drain_advance),
    .memory_enable  (coherent_enable),
    .memory_write   (coherent_write),
    .memory_address (coherent_address),
    .memory_write_i (coherent_write_i),
    .memory_write_q (coherent_write_q),
    .memory_read_i  (coherent_read_i),
    .memory_read_q  (coherent_read_q),
    .clip           (coherent_clip),
    .clip_slot      (coherent_clip_slot),
    .dump_start     (dump_start),
    .dump_valid     (dump_valid),
    .dump_group     (dump_group)
  );

  acq_sram_256x128 u_coh_i_mem (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (coherent_enable),
    .write       (coherent_write),
    .addr        (coherent_address),
    .write_data  (coherent_write_i),
    .read_data   (coherent_read_i)
  );

  acq_sram_256x128 u_coh_q_mem (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (coherent_enable),
    .write       (coherent_write),
    .addr        (coherent_address),
    .write_data  (coherent_write_q),
    .read_data   (coherent_read_q)
  );

  // noncoherent sums
  acq_noncoherent u_noncoherent (
    .clk               (clk),
    .rst_n             (back_rst_n),
    .test_enable       (test_enable),
    .start             (dump_start),
    .slot              (slot),
    .word_base         (word_base),
    .noncoherent_first (noncoherent_first),
    .noncoherent_last  (noncoherent_last),
    .noncoherent_shift (noncoherent_shift),
    .dump_valid        (dump_valid),
    .dump_group        (dump_group),
    .dump_i            (coherent_write_i),
    .dump_q            (coherent_write_q),
    .memory_enable     (noncoherent_enable),
    .memory_write      (noncoherent_write),
    .memory_address    (noncoherent_address),
    .memory_write_a    (noncoherent_write_a),
    .memory_write_b    (noncoherent_write_b),
    .memory_read_a     (noncoherent_read_a),
    .memory_read_b     (noncoherent_read_b),
    .clip              (noncoherent_clip),
    .clip_slot         (noncoherent_clip_slot),
    .peak_start        (peak_start),
    .peak_valid        (peak_valid),
    .peak_group        (peak_group)
  );

  acq_sram_256x128 u_nc_a_mem (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (noncoherent_enable),
    .write       (noncoherent_write),
    .addr        (noncoherent_address),
    .write_data  (noncoherent_write_a),
    .read_data   (noncoherent_read_a)
  );

  acq_sram_256x128 u_nc_b_mem (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (noncoherent_enable),
    .write       (noncoherent_write),
    .addr        (noncoherent_address),
    .write_data  (noncoherent_write_b),
    .read_data   (noncoherent_read_b)
  );

  // peak, flags and record
  acq_peak_detector u_peak_detector (
    .clk            (clk),
    .rst_n          (back_rst_n),
    .test_enable    (test_enable),
    .start          (peak_start),
    .slot           (slot),
    .search         (search),
    .tag            (tag),
    .dwell_position (dwell_position),
    .system         (system),
    .sum_valid      (peak_valid),
    .sum_group      (peak_group),
    .sums           ({noncoherent_write_b, noncoherent_write_a}),
    .record_valid   (record_valid),
    .record_slot    (record_slot),
    .record_search  (record_search),
    .record_tag     (record_tag),
    .record_peak    (record_peak),
    .record_phase   (record_phase),
    .record_noise   (record_noise)
  );

  acq_saturation_flags u_saturation_flags (
    .clk              (clk),
    .rst_n            (back_rst_n),
    .test_enable      (test_enable),
    .clear            (drain_load & coherent_first & noncoherent_first),
    .clear_slot       (slot),
    .coherent_clip    (coherent_clip),
    .coherent_slot    (coherent_clip_slot),
    .noncoherent_clip (noncoherent_clip),
    .noncoherent_slot (noncoherent_clip_slot),
    .read_slot        (record_slot),
    .flags            (record_flags)
  );

  acq_record_queue u_record_queue (
    .clk         (clk),
    .rst_n       (back_rst_n),
    .test_enable (test_enable),
    .push        (record_valid),
    .push_slot   (record_slot),
    .push_search (record_search),
    .push_tag    (record_tag),
    .push_peak   (record_peak),
    .push_phase  (record_phase),
    .push_noise  (record_noise),
    .push_flags  (record_flags),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_slot    (rec_slot),
    .rec_search  (rec_search),
    .rec_tag     (rec_tag),
    .rec_peak    (rec_peak),
    .rec_phase   (rec_phase),
    .rec_noise   (rec_noise),
    .rec_flags   (rec_flags)
  );

endmodule
