// Record stage alone: +case=served takes every record within 8 cycles,
// +case=held keeps rec_ready low so that the second push meets a waiting record
module acq_record_queue_tb;
  import acq_pkg::*;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               push = 1'b0;
  logic [4:0]         push_slot = '0;
  logic [NC_W-1:0]    push_peak = '0;
  logic               rec_valid;
  logic               rec_ready = 1'b0;
  logic [4:0]         rec_slot;
  logic [4:0]         rec_search;
  logic [1:0]         rec_tag;
  logic [NC_W-1:0]    rec_peak;
  logic [PHASE_W-1:0] rec_phase;
  logic [NC_W-1:0]    rec_noise;
  logic [1:0]         rec_flags;

  acq_record_queue dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .push        (push),
    .push_slot   (push_slot),
    .push_search (5'd3),
    .push_tag    (2'd1),
    .push_peak   (push_peak),
    .push_phase  ('0),
    .push_noise  ('0),
    .push_flags  ('0),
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

  always #1 clk = ~clk;

  // The top's rotation serves this bank in one cycle of every 8. With
  // +case=held it never does.
  string test_case;
  logic  serve;
  int    cycle = 0;
  int    taken = 0;

  initial begin
    if (!$value$plusargs("case=%s", test_case)) begin
      test_case = "served";
    end
    serve = test_case != "held";
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rec_ready <= serve && cycle % 8 == 5;
    if (rec_valid && rec_ready) begin
      if (rec_slot != 5'(taken) || rec_peak != NC_W'(100 + taken)) begin
        $display("RECORD FAIL record %0d taken as slot %0d peak %0d", taken, rec_slot, rec_peak);
        $finish;
      end
      taken <= taken + 1;
    end
  end

  // one record a 24-cycle slot, as the bank finishes them
  task automatic push_record(input int number);
    @(negedge clk);
    push = 1'b1;
    push_slot = 5'(number);
    push_peak = NC_W'(100 + number);
    @(negedge clk);
    push = 1'b0;
    repeat (23) @(negedge clk);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    for (int number = 0; number < 4; number++) begin
      push_record(number);
    end
    if (!serve) begin
      $display("RECORD END held: %0d records taken", taken);
    end else if (taken != 4) begin
      $display("RECORD FAIL served: %0d of 4 records taken", taken);
    end else begin
      $display("RECORD PASS served: 4 records taken");
    end
    $finish;
  end

endmodule
