// Bank front end: segment buffer, context state, NCOs and chip window.
// Each frame's segment is played to the 24 contexts in turn and leaves as the
// lane stream, sample j of slot s reaching the lanes in frame cycle 24s + j.
// A running context's word A and word B are read from the context memory in
// the slot before its own, and word A goes back right after the slot.
module acq_bank_front
  import acq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,

  // samples
  input  logic                       smp_valid,
  input  logic signed [SAMPLE_W-1:0] smp_i,
  input  logic signed [SAMPLE_W-1:0] smp_q,
  input  logic                       smp_last,
  input  logic                       smp_start,

  // loads and slot control
  input  logic                       ld_valid,
  input  logic                       ld_code,
  input  logic [7:0]                 ld_addr,
  input  logic [2:0]                 ld_index,
  input  logic [31:0]                ld_data,
  input  logic                       ld_commit,
  input  logic                       ld_run,
  input  logic                       ld_acc,
  input  logic                       ld_coh_first,
  input  logic                       ld_coh_last,
  input  logic                       ld_nc_first,
  input  logic                       ld_nc_last,
  input  logic [2:0]                 ld_coh_shift,
  input  logic [4:0]                 ld_nc_shift,
  input  logic [4:0]                 ld_search,
  input  logic [1:0]                 ld_tag,

  // lane stream
  output logic                       lane_valid,
  output logic                       lane_first,
  output logic                       lane_last,
  output logic signed [WIPE_W-1:0]   lane_wi,
  output logic signed [WIPE_W-1:0]   lane_wq,
  output logic [LANES-1:0]           lane_window,
  output logic [4:0]                 lane_slot,
  output logic                       lane_coh_first,
  output logic                       lane_coh_last,
  output logic                       lane_nc_first,
  output logic                       lane_nc_last,
  output logic [2:0]                 lane_coh_shift,
  output logic [4:0]                 lane_nc_shift,
  output logic [4:0]                 lane_search,
  output logic [1:0]                 lane_tag,
  output logic [PHASE_W-1:0]         lane_dwell_position,
  output logic [1:0]                 lane_system
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // Local resets, registered from the port before they fan out, in copies that
  // synthesis keeps apart. The top sends no sample before the second cycle of
  // rst_n high, the first in which the copies are high.
  (* keep *) logic sample_rst_n;
  (* keep *) logic front_rst_n;

  always_ff @(posedge clk) begin
    sample_rst_n <= rst_n;
    front_rst_n <= rst_n;
  end

  // schedule
  logic               frame_start;
  logic               read_a;
  logic               read_b;
  logic               code_read;
  logic [4:0]         read_slot;
  logic               frame_play;
  logic               carrier_rate_load;
  logic               carrier_first;
  logic               carrier_advance;
  logic               carrier_sample;
  logic [4:0]         carrier_index;
  logic               code_rate_load;
  logic               code_first;
  logic               code_advance;
  logic               wipe_enable;
  logic               window_load;
  logic               window_advance;
  logic               carrier_capture;
  logic               state_capture;

  // word A and word B
  logic [31:0]        a_carrier_phase;
  logic [31:0]        a_code_phase;
  logic [PHASE_W-1:0] a_position;
  logic [10:0]        a_generator_1;
  logic [10:0]        a_generator_2;
  logic [PHASE_W-1:0] a_dwell_position;
  logic [LANES-1:0]   a_window;
  logic [31:0]        b_carrier_rate;
  logic [31:0]        b_code_rate;
  logic [1:0]         b_system;
  logic [10:0]        b_generator_2_start;
  logic [2:0]         b_code_slot;

  acq_slot_sequencer u_slot_sequencer (
    .clk                 (clk),
    .rst_n               (front_rst_n),
    .test_enable         (test_enable),
    .frame_start         (frame_start),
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
    .position            (a_position),
    .dwell_position      (a_dwell_position),
    .system              (b_system),
    .read_a              (read_a),
    .read_b              (read_b),
    .code_read           (code_read),
    .read_slot           (read_slot),
    .frame_play          (frame_play),
    .carrier_rate_load   (carrier_rate_load),
    .carrier_first       (carrier_first),
    .carrier_advance     (carrier_advance),
    .carrier_sample      (carrier_sample),
    .carrier_index       (carrier_index),
    .code_rate_load      (code_rate_load),
    .code_first          (code_first),
    .code_advance        (code_advance),
    .wipe_enable         (wipe_enable),
    .window_load         (window_load),
    .window_advance      (window_advance),
    .carrier_capture     (carrier_capture),
    .state_capture       (state_capture),
    .lane_valid          (lane_valid),
    .lane_first          (lane_first),
    .lane_last           (lane_last),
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

  // segment buffer
  logic signed [SAMPLE_W-1:0] sample_i;
  logic signed [SAMPLE_W-1:0] sample_q;

  acq_segment_buffer u_segment_buffer (
    .clk         (clk),
    .rst_n       (sample_rst_n),
    .test_enable (test_enable),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_last    (smp_last),
    .smp_start   (smp_start),
    .frame_play  (frame_play),
    .read_enable (carrier_sample),
    .read_index  (carrier_index),
    .frame_start (frame_start),
    .sample_i    (sample_i),
    .sample_q    (sample_q)
  );

  // carrier NCO and wipe-off
  logic [31:0]       carrier_phase;
  logic signed [3:0] cosine;
  logic signed [3:0] sine;

  acq_carrier_nco u_carrier_nco (
    .clk         (clk),
    .rst_n       (front_rst_n),
    .test_enable (test_enable),
    .rate_load   (carrier_rate_load),
    .rate_start  (b_carrier_rate),
    .first       (carrier_first),
    .advance     (carrier_advance),
    .sample      (carrier_sample),
    .phase_start (a_carrier_phase),
    .phase       (carrier_phase),
    .cosine      (cosine),
    .sine        (sine)
  );

  acq_wipeoff u_wipeoff (
    .clk         (clk),
    .rst_n       (front_rst_n),
    .test_enable (test_enable),
    .enable      (wipe_enable),
    .sample_i    (sample_i),
    .sample_q    (sample_q),
    .cosine      (cosine),
    .sine        (sine),
    .lane_wi     (lane_wi),
    .lane_wq     (lane_wq)
  );

  // code NCO and chip window
  logic [31:0]        code_phase;
  logic               code_carry;
  logic               memory_chip;
  logic [LANES-1:0]   next_window;
  logic [PHASE_W-1:0] next_position;
  logic [10:0]        next_generator_1;
  logic [10:0]        next_generator_2;

  acq_code_nco u_code_nco (
    .clk         (clk),
    .rst_n       (front_rst_n),
    .test_enable (test_enable),
    .rate_load   (code_rate_load),
    .rate_start  (b_code_rate),
    .first       (code_first),
    .advance     (code_advance),
    .phase_start (a_code_phase),
    .phase       (code_phase),
    .carry       (code_carry)
  );

  acq_chip_window u_chip_window (
    .clk                      (clk),
    .rst_n                    (front_rst_n),
    .test_enable              (test_enable),
    .load                     (window_load),
    .advance                  (window_advance),
    .carry                    (code_carry),
    .window_start             (a_window),
    .position_start           (a_position),
    .generator_1_start        (a_generator_1),
    .generator_2_start        (a_generator_2),
    .system_start             (b_system),
    .generator_2_period_start (b_generator_2_start),
    .memory_chip_start        (memory_chip),
    .window                   (lane_window),
    .next_window              (next_window),
    .next_position            (next_position),
    .next_generator_1         (next_generator_1),
    .next_generator_2         (next_generator_2)
  );

  // loads
  logic [255:0] staging;
  logic [7:0]   load_address;
  logic         context_load_pending;
  logic         context_load_done;
  logic         code_load_pending;
  logic         code_load_done;

  acq_load_port u_load_port (
    .clk             (clk),
    .rst_n           (front_rst_n),
    .test_enable     (test_enable),
    .ld_valid        (ld_valid),
    .ld_code         (ld_code),
    .ld_addr         (ld_addr),
    .ld_index        (ld_index),
    .ld_data         (ld_data),
    .ld_commit       (ld_commit),
    .context_done    (context_load_done),
    .code_done       (code_load_done),
    .staging         (staging),
    .address         (load_address),
    .context_pending (context_load_pending),
    .code_pending    (code_load_pending)
  );

  // context memory
  logic         context_enable;
  logic         context_write;
  logic [5:0]   context_address;
  logic [255:0] context_write_data;
  logic [255:0] context_read_data;

  acq_context_port u_context_port (
    .clk                 (clk),
    .rst_n               (front_rst_n),
    .test_enable         (test_enable),
    .read_a              (read_a),
    .read_b              (read_b),
    .read_slot           (read_slot),
    .carrier_capture     (carrier_capture),
    .state_capture       (state_capture),
    .write_back_slot     (lane_slot),
    .carrier_phase       (carrier_phase),
    .code_phase          (code_phase),
    .position            (next_position),
    .generator_1         (next_generator_1),
    .generator_2         (next_generator_2),
    .dwell_position      (lane_dwell_position),
    .window              (next_window),
    .load_pending        (context_load_pending),
    .load_address        (load_address[5:0]),
    .staging             (staging),
    .load_done           (context_load_done),
    .memory_enable       (context_enable),
    .memory_write        (context_write),
    .memory_address      (context_address),
    .memory_write_data   (context_write_data),
    .memory_read_data    (context_read_data),
    .a_carrier_phase     (a_carrier_phase),
    .a_code_phase        (a_code_phase),
    .a_position          (a_position),
    .a_generator_1       (a_generator_1),
    .a_generator_2       (a_generator_2),
    .a_dwell_position    (a_dwell_position),
    .a_window            (a_window),
    .b_carrier_rate      (b_carrier_rate),
    .b_code_rate         (b_code_rate),
    .b_system            (b_system),
    .b_generator_2_start (b_generator_2_start),
    .b_code_slot         (b_code_slot)
  );

  acq_sram_64x256 u_context_mem (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (context_enable),
    .write       (context_write),
    .addr        (context_address),
    .write_data  (context_write_data),
    .read_data   (context_read_data)
  );

  // code memory
  // The staging register drives the write data, since it holds still until a
  // load is written.
  logic         code_enable;
  logic         code_write;
  logic [7:0]   code_address;
  logic [127:0] code_read_data;

  acq_code_port u_code_port (
    .clk              (clk),
    .rst_n            (front_rst_n),
    .test_enable      (test_enable),
    .code_read        (code_read),
    .code_slot        (b_code_slot),
    .chip_start       (a_position[PHASE_W-1:1]),
    .load_pending     (code_load_pending),
    .load_address     (load_address),
    .load_done        (code_load_done),
    .memory_enable    (code_enable),
    .memory_write     (code_write),
    .memory_address   (code_address),
    .memory_read_data (code_read_data),
    .memory_chip      (memory_chip)
  );

  acq_sram_256x128 u_code_mem (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (code_enable),
    .write       (code_write),
    .addr        (code_address),
    .write_data  (staging[127:0]),
    .read_data   (code_read_data)
  );

endmodule
