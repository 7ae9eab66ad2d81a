// Context scheduler and peak merge
module acq_control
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

  // report queue
  output logic         report_valid,
  input  logic         report_ready,
  output logic [127:0] report_data
);

  logic [SEARCHES-1:0]      merge_load;
  logic [SEARCHES-1:0]      merge_clear;
  logic [SEARCHES-1:0]      epoch_capture;
  logic [SEARCHES-1:0]      overrun_set;
  logic [31:0]              epoch_value;
  logic [SEARCHES-1:0][7:0] member_count;
  logic [SEARCHES-1:0][1:0] generation;
  logic [SEARCHES-1:0]      repeat_search;
  logic [SEARCHES-1:0]      merge_busy;
  logic [SEARCHES-1:0]      report_sent;

  acq_scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_write       (cmd_write),
    .cmd_offset      (cmd_offset),
    .cmd_wdata       (cmd_wdata),
    .reply_valid     (reply_valid),
    .reply_data      (reply_data),
    .queue_reset     (queue_reset),
    .frame_latch     (frame_latch),
    .frame_epoch     (frame_epoch),
    .segment_dropped (segment_dropped),
    .sample_count    (sample_count),
    .ld_valid        (ld_valid),
    .ld_code         (ld_code),
    .ld_commit       (ld_commit),
    .ld_addr         (ld_addr),
    .ld_index        (ld_index),
    .ld_data         (ld_data),
    .ld_run          (ld_run),
    .ld_acc          (ld_acc),
    .ld_coh_first    (ld_coh_first),
    .ld_coh_last     (ld_coh_last),
    .ld_nc_first     (ld_nc_first),
    .ld_nc_last      (ld_nc_last),
    .ld_coh_shift    (ld_coh_shift),
    .ld_nc_shift     (ld_nc_shift),
    .ld_search       (ld_search),
    .ld_tag          (ld_tag),
    .merge_load      (merge_load),
    .merge_clear     (merge_clear),
    .epoch_capture   (epoch_capture),
    .overrun_set     (overrun_set),
    .epoch_value     (epoch_value),
    .member_count    (member_count),
    .generation      (generation),
    .repeat_search   (repeat_search),
    .merge_busy      (merge_busy),
    .report_sent     (report_sent)
  );

  acq_merge u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_slot      (rec_slot),
    .rec_search    (rec_search),
    .rec_tag       (rec_tag),
    .rec_flags     (rec_flags),
    .rec_peak      (rec_peak),
    .rec_noise     (rec_noise),
    .rec_phase     (rec_phase),
    .merge_load    (merge_load),
    .merge_clear   (merge_clear),
    .epoch_capture (epoch_capture),
    .overrun_set   (overrun_set),
    .epoch_value   (epoch_value),
    .member_count  (member_count),
    .generation    (generation),
    .repeat_search (repeat_search),
    .merge_busy    (merge_busy),
    .report_sent   (report_sent),
    .report_valid  (report_valid),
    .report_ready  (report_ready),
    .report_data   (report_data)
  );

endmodule
