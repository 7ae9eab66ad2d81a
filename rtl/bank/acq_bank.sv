// Correlator bank, hardened once and placed eight times
module acq_bank
  import acq_pkg::*;
(
  input  logic                core_clk,
  input  logic                rst_n,

  // samples
  input  logic                smp_valid,
  input  logic [SAMPLE_W-1:0] smp_i,
  input  logic [SAMPLE_W-1:0] smp_q,
  input  logic                smp_last,
  input  logic                smp_start,

  // loads
  input  logic                ld_valid,
  input  logic                ld_code,
  input  logic [7:0]          ld_addr,
  input  logic [2:0]          ld_index,
  input  logic [31:0]         ld_data,
  input  logic                ld_commit,

  // slot control
  input  logic                ld_run,
  input  logic                ld_acc,
  input  logic                ld_coh_first,
  input  logic                ld_coh_last,
  input  logic                ld_nc_first,
  input  logic                ld_nc_last,
  input  logic [2:0]          ld_coh_shift,
  input  logic [4:0]          ld_nc_shift,
  input  logic [4:0]          ld_search,
  input  logic [1:0]          ld_tag,

  // records
  output logic                rec_valid,
  input  logic                rec_ready,
  output logic [4:0]          rec_slot,
  output logic [4:0]          rec_search,
  output logic [1:0]          rec_tag,
  output logic [31:0]         rec_peak,
  output logic [PHASE_W-1:0]  rec_phase,
  output logic [31:0]         rec_noise,
  output logic [1:0]          rec_flags,

  // test
  input  logic                scan_en,
  input  logic                test_mode,
  // the scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]          scan_out
);

  // lane stream
  logic                     lane_valid;
  logic                     lane_first;
  logic                     lane_last;
  logic signed [WIPE_W-1:0] lane_wi;
  logic signed [WIPE_W-1:0] lane_wq;
  logic [LANES-1:0]         lane_window;
  logic [4:0]               lane_slot;
  logic                     lane_coh_first;
  logic                     lane_coh_last;
  logic                     lane_nc_first;
  logic                     lane_nc_last;
  logic [2:0]               lane_coh_shift;
  logic [4:0]               lane_nc_shift;
  logic [4:0]               lane_search;
  logic [1:0]               lane_tag;
  logic [PHASE_W-1:0]       lane_dwell_position;
  logic [1:0]               lane_system;

  acq_bank_front u_front (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .smp_valid           (smp_valid),
    .smp_i               (smp_i),
    .smp_q               (smp_q),
    .smp_last            (smp_last),
    .smp_start           (smp_start),
    .ld_valid            (ld_valid),
    .ld_code             (ld_code),
    .ld_addr             (ld_addr),
    .ld_index            (ld_index),
    .ld_data             (ld_data),
    .ld_commit           (ld_commit),
    .ld_run              (ld_run),
    .ld_acc              (ld_acc),
    .ld_coh_first        (ld_coh_first),
    .ld_coh_last         (ld_coh_last),
    .ld_nc_first         (ld_nc_first),
    .ld_nc_last          (ld_nc_last),
    .ld_coh_shift        (ld_coh_shift),
    .ld_nc_shift         (ld_nc_shift),
    .ld_search           (ld_search),
    .ld_tag              (ld_tag),
    .lane_valid          (lane_valid),
    .lane_first          (lane_first),
    .lane_last           (lane_last),
    .lane_wi             (lane_wi),
    .lane_wq             (lane_wq),
    .lane_window         (lane_window),
    .lane_slot           (lane_slot),
    .lane_coh_first      (lane_coh_first),
    .lane_coh_last       (lane_coh_last),
    .lane_nc_first       (lane_nc_first),
    .lane_nc_last        (lane_nc_last),
    .lane_coh_shift      (lane_coh_shift),
    .lane_nc_shift       (lane_nc_shift),
    .lane_search         (lane_search),
    .lane_tag            (lane_tag),
    .lane_dwell_position (lane_dwell_position),
    .lane_system         (lane_system)
  );

  acq_bank_back u_back (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .lane_valid          (lane_valid),
    .lane_first          (lane_first),
    .lane_last           (lane_last),
    .lane_wi             (lane_wi),
    .lane_wq             (lane_wq),
    .lane_window         (lane_window),
    .lane_slot           (lane_slot),
    .lane_coh_first      (lane_coh_first),
    .lane_coh_last       (lane_coh_last),
    .lane_nc_first       (lane_nc_first),
    .lane_nc_last        (lane_nc_last),
    .lane_coh_shift      (lane_coh_shift),
    .lane_nc_shift       (lane_nc_shift),
    .lane_search         (lane_search),
    .lane_tag            (lane_tag),
    .lane_dwell_position (lane_dwell_position),
    .lane_system         (lane_system),
    .rec_valid           (rec_valid),
    .rec_ready           (rec_ready),
    .rec_slot            (rec_slot),
    .rec_search          (rec_search),
    .rec_tag             (rec_tag),
    .rec_peak            (rec_peak),
    .rec_phase           (rec_phase),
    .rec_noise           (rec_noise),
    .rec_flags           (rec_flags)
  );

  assign scan_out = '0;

endmodule
