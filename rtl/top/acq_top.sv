// Choiseul-ACQ engine top level: eight correlator banks and the shared logic on the spine
module acq_top
  import acq_pkg::*;
(
  input  logic         core_clk,
  input  logic         hclk,
  input  logic         core_rst_n,
  input  logic         hresetn,

  input  logic         smp_valid,
  input  logic [3:0]   smp_i,
  input  logic [3:0]   smp_q,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [127:0] rpt_data,

  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // Settle times of the queue halves, in their own cycles. Each must cover
  // three cycles of the other clock, so 16 core cycles hold for hclk down to
  // 280 MHz, and 2 hclk cycles for core_clk down to 600 MHz.
  localparam int CORE_SETTLE = 16;
  localparam int HCLK_SETTLE = 2;

  localparam int COMMAND_WIDTH = 43;

  // Every clock gate of the top is held open in scan shift and in test mode.
  logic                   test_enable;

  assign test_enable = scan_en | test_mode;

  // core reset
  logic                   core_reset_n;
  logic [BANKS-1:0]       bank_rst_n;

  acq_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .rst_n       (core_reset_n)
  );

  always_ff @(posedge core_clk) begin
    bank_rst_n <= {BANKS{core_reset_n}};
  end

  // The slave's view of the core reset. An asynchronous assert catches a
  // core reset pulse of any width, which a plain synchronizer could miss.
  logic                   core_running;

  acq_reset_sync u_core_running_sync (
    .clk         (hclk),
    .async_rst_n (core_rst_n),
    .rst_n       (core_running)
  );

  // Both queues reset from both pins, so neither half can run on against a
  // half that was reset.
  logic                   queue_rst_n;

  assign queue_rst_n = core_rst_n & hresetn;

  // sample intake
  logic [BANKS-1:0]                 bank_smp_valid;
  logic [BANKS-1:0][SAMPLE_W-1:0]   bank_smp_i;
  logic [BANKS-1:0][SAMPLE_W-1:0]   bank_smp_q;
  logic [BANKS-1:0]                 bank_smp_last;
  logic [BANKS-1:0]                 bank_smp_start;
  logic                             frame_latch;
  logic [31:0]                      frame_epoch;
  logic                             segment_dropped;
  logic [31:0]                      sample_count;

  acq_sample_intake u_sample_intake (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_enable     (test_enable),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .bank_valid      (bank_smp_valid),
    .bank_i          (bank_smp_i),
    .bank_q          (bank_smp_q),
    .bank_last       (bank_smp_last),
    .bank_start      (bank_smp_start),
    .frame_latch     (frame_latch),
    .frame_epoch     (frame_epoch),
    .segment_dropped (segment_dropped),
    .sample_count    (sample_count)
  );

  // AHB-Lite slave
  logic                     slave_command_valid;
  logic [COMMAND_WIDTH-1:0] slave_command_data;
  logic                     slave_command_ready;
  logic                     slave_reply_valid;
  logic [31:0]              slave_reply_data;
  logic                     slave_reply_ready;
  logic                     slave_reply_active;

  acq_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_enable   (test_enable),
    .hsel          (hsel),
    .haddr         (haddr[11:0]),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .core_running  (core_running),
    .command_valid (slave_command_valid),
    .command_data  (slave_command_data),
    .command_ready (slave_command_ready),
    .reply_valid   (slave_reply_valid),
    .reply_data    (slave_reply_data),
    .reply_ready   (slave_reply_ready),
    .reply_active  (slave_reply_active)
  );

  // command queue, hclk to core
  logic                     cmd_valid;
  logic                     cmd_ready;
  logic                     cmd_write;
  logic [11:2]              cmd_offset;
  logic [31:0]              cmd_wdata;
  logic                     command_read_active;
  logic                     command_write_active;

  acq_async_fifo #(
    .WIDTH        (COMMAND_WIDTH),
    .DEPTH        (8),
    .WRITE_SETTLE (HCLK_SETTLE),
    .READ_SETTLE  (CORE_SETTLE)
  ) u_command_queue (
    .async_rst_n  (queue_rst_n),
    .test_enable  (test_enable),
    .write_clk    (hclk),
    .write_rst_n  (hresetn),
    .write_valid  (slave_command_valid),
    .write_data   (slave_command_data),
    .write_ready  (slave_command_ready),
    .write_active (command_write_active),
    .read_clk     (core_clk),
    .read_rst_n   (core_reset_n),
    .read_valid   (cmd_valid),
    .read_ready   (cmd_ready),
    .read_data    ({cmd_write, cmd_offset, cmd_wdata}),
    .read_active  (command_read_active)
  );

  // reply queue, core to hclk
  logic                     reply_valid;
  logic [31:0]              reply_data;
  logic                     reply_write_active;
  logic                     reply_room;
  logic                     queue_reset;

  acq_async_fifo #(
    .WIDTH        (32),
    .DEPTH        (2),
    .WRITE_SETTLE (CORE_SETTLE),
    .READ_SETTLE  (HCLK_SETTLE)
  ) u_reply_queue (
    .async_rst_n  (queue_rst_n),
    .test_enable  (test_enable),
    .write_clk    (core_clk),
    .write_rst_n  (core_reset_n),
    .write_valid  (reply_valid),
    .write_data   (reply_data),
    .write_ready  (reply_room),
    .write_active (reply_write_active),
    .read_clk     (hclk),
    .read_rst_n   (hresetn),
    .read_valid   (slave_reply_valid),
    .read_ready   (slave_reply_ready),
    .read_data    (slave_reply_data),
    .read_active  (slave_reply_active)
  );

  assign queue_reset = !(command_read_active & reply_write_active);

  // scheduler and peak merge
  logic [BANKS-1:0]               ld_valid;
  logic [BANKS-1:0]               ld_code;
  logic [BANKS-1:0]               ld_commit;
  logic [BANKS-1:0][7:0]          ld_addr;
  logic [BANKS-1:0][2:0]          ld_index;
  logic [BANKS-1:0][31:0]         ld_data;
  logic [BANKS-1:0]               ld_run;
  logic [BANKS-1:0]               ld_acc;
  logic [BANKS-1:0]               ld_coh_first;
  logic [BANKS-1:0]               ld_coh_last;
  logic [BANKS-1:0]               ld_nc_first;
  logic [BANKS-1:0]               ld_nc_last;
  logic [BANKS-1:0][2:0]          ld_coh_shift;
  logic [BANKS-1:0][4:0]          ld_nc_shift;
  logic [BANKS-1:0][4:0]          ld_search;
  logic [BANKS-1:0][1:0]          ld_tag;
  logic [BANKS-1:0]               rec_valid;
  logic [BANKS-1:0]               rec_ready;
  logic [BANKS-1:0][4:0]          rec_slot;
  logic [BANKS-1:0][4:0]          rec_search;
  logic [BANKS-1:0][1:0]          rec_tag;
  logic [BANKS-1:0][1:0]          rec_flags;
  logic [BANKS-1:0][31:0]         rec_peak;
  logic [BANKS-1:0][31:0]         rec_noise;
  logic [BANKS-1:0][PHASE_W-1:0]  rec_phase;
  logic                           report_valid;
  logic                           report_ready;
  logic [127:0]                   report_data;

  acq_control u_control (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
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
    .rec_valid       (rec_valid),
    .rec_ready       (rec_ready),
    .rec_slot        (rec_slot),
    .rec_search      (rec_search),
    .rec_tag         (rec_tag),
    .rec_flags       (rec_flags),
    .rec_peak        (rec_peak),
    .rec_noise       (rec_noise),
    .rec_phase       (rec_phase),
    .report_valid    (report_valid),
    .report_ready    (report_ready),
    .report_data     (report_data)
  );

  // report port
  acq_report_out u_report_out (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_enable  (test_enable),
    .report_valid (report_valid),
    .report_ready (report_ready),
    .report_data  (report_data),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_data     (rpt_data)
  );

  // Correlator banks. The two chains of bank b are joined end to end into
  // top chain b. The top's own flops join chains 0 to 9 at stitching, with
  // the hclk domain on chain 9, so chains 8 and 9 are empty here.
  logic [BANKS-1:0][1:0] bank_scan_out;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    acq_bank u_bank (
      .core_clk     (core_clk),
      .rst_n        (bank_rst_n[b]),
      .smp_valid    (bank_smp_valid[b]),
      .smp_i        (bank_smp_i[b]),
      .smp_q        (bank_smp_q[b]),
      .smp_last     (bank_smp_last[b]),
      .smp_start    (bank_smp_start[b]),
      .ld_valid     (ld_valid[b]),
      .ld_code      (ld_code[b]),
      .ld_addr      (ld_addr[b]),
      .ld_index     (ld_index[b]),
      .ld_data      (ld_data[b]),
      .ld_commit    (ld_commit[b]),
      .ld_run       (ld_run[b]),
      .ld_acc       (ld_acc[b]),
      .ld_coh_first (ld_coh_first[b]),
      .ld_coh_last  (ld_coh_last[b]),
      .ld_nc_first  (ld_nc_first[b]),
      .ld_nc_last   (ld_nc_last[b]),
      .ld_coh_shift (ld_coh_shift[b]),
      .ld_nc_shift  (ld_nc_shift[b]),
      .ld_search    (ld_search[b]),
      .ld_tag       (ld_tag[b]),
      .rec_valid    (rec_valid[b]),
      .rec_ready    (rec_ready[b]),
      .rec_slot     (rec_slot[b]),
      .rec_search   (rec_search[b]),
      .rec_tag      (rec_tag[b]),
      .rec_peak     (rec_peak[b]),
      .rec_phase    (rec_phase[b]),
      .rec_noise    (rec_noise[b]),
      .rec_flags    (rec_flags[b]),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .scan_in      ({bank_scan_out[b][0], scan_in[b]}),
      .scan_out     (bank_scan_out[b])
    );

    assign scan_out[b] = bank_scan_out[b][1];
  end

  assign scan_out[9:8] = 2'b00;

  // Signals that nothing reads: the slave decodes haddr[11:0] only and
  // ignores hburst and hprot, chains 8 and 9 start at stitching,
  // command_ready already holds the write half's state, and a reply always
  // has room because one read at most is outstanding.
  logic unused;

  assign unused = ^{haddr[31:12], hburst, hprot, scan_in[9:8], command_write_active, reply_room};

endmodule
