--- a/constraints/acq_top_func.sdc
+++ b/constraints/acq_top_func.sdc
@@ -30,9 +30,9 @@
 set_input_delay {*}$core -min 0 [get_ports smp_*]
 
 # report stream, tracking processor across the die
-set_input_delay {*}$core -max 339 [get_ports rpt_ready]
+set_input_delay {*}$core -max 441 [get_ports rpt_ready]
 set_input_delay {*}$core -min 0 [get_ports rpt_ready]
-set_output_delay {*}$core -max 339 [get_ports {rpt_valid rpt_data*}]
+set_output_delay {*}$core -max 441 [get_ports {rpt_valid rpt_data*}]
 set_output_delay {*}$core -min 0 [get_ports {rpt_valid rpt_data*}]
 
 # AHB-Lite, hresetn included
@@ -57,8 +57,8 @@
 set_max_delay -ignore_clock_latency 1678 -from [get_ports hresetn] -to [get_clocks core_clk]
 
 # The chains carry no data in functional mode and are timed in shift mode.
-# The scan ports get the report stream's budget on their chain's clock
-# (chain 9 holds the hclk flops), and their paths are false.
+# The scan ports get 339 ps on their chain's clock (chain 9 holds the hclk
+# flops), and their paths are false.
 set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
 set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
 set_input_delay {*}$core -max 339 $core_scan_in
--- a/rtl/top/acq_report_pins.sv
+++ b/rtl/top/acq_report_pins.sv
@@ -0,0 +1,42 @@
+// Report port registers at the east pins, behind the report queue's output
+// registers. A report moves in only while rpt_valid is 0, and the queue side
+// sees the registered rpt_valid as its ready, so no report is in flight when
+// the port stalls and no skid register is needed. rpt_ready reaches nothing
+// but rpt_valid's register, through one gate.
+module acq_report_pins (
+  input  logic         clk,
+  input  logic         rst_n,
+
+  input  logic         staged_valid,
+  output logic         staged_ready,
+  input  logic [127:0] staged_data,
+
+  output logic         rpt_valid,
+  input  logic         rpt_ready,
+  output logic [127:0] rpt_data
+);
+
+  logic load;
+  logic hold_valid;
+  logic load_valid;
+
+  assign staged_ready = !rpt_valid;
+  assign load = staged_valid & !rpt_valid;
+
+  // reset and hold terms ahead of rpt_ready's gate
+  assign hold_valid = rpt_valid & rst_n;
+  assign load_valid = load & rst_n;
+
+  always_ff @(posedge clk) begin
+    rpt_valid <= (hold_valid & !rpt_ready) | load_valid;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      rpt_data <= '0;
+    end else if (load) begin
+      rpt_data <= staged_data;
+    end
+  end
+
+endmodule
--- a/rtl/top/acq_sample_pins.sv
+++ b/rtl/top/acq_sample_pins.sv
@@ -0,0 +1,26 @@
+// Sample port registers at the north pins, one cycle ahead of the intake
+module acq_sample_pins
+  import acq_pkg::*;
+(
+  input  logic                clk,
+  input  logic                rst_n,
+
+  input  logic                smp_valid,
+  input  logic [SAMPLE_W-1:0] smp_i,
+  input  logic [SAMPLE_W-1:0] smp_q,
+
+  output logic                pin_valid,
+  output logic [SAMPLE_W-1:0] pin_i,
+  output logic [SAMPLE_W-1:0] pin_q
+);
+
+  // Only the strobe takes the core reset, so that a sample at the pin in a
+  // cycle of the core reset is dropped here as the base intake drops it. The
+  // values between strobes are ignored downstream.
+  always_ff @(posedge clk) begin
+    pin_valid <= smp_valid & rst_n;
+    pin_i <= smp_i;
+    pin_q <= smp_q;
+  end
+
+endmodule
--- a/rtl/top/acq_top.sv
+++ b/rtl/top/acq_top.sv
@@ -77,6 +77,22 @@
 
   assign queue_rst_n = core_rst_n & hresetn;
 
+  // sample pins, in the north-west corner
+  logic                             pin_smp_valid;
+  logic [SAMPLE_W-1:0]              pin_smp_i;
+  logic [SAMPLE_W-1:0]              pin_smp_q;
+
+  acq_sample_pins u_sample_pins (
+    .clk       (core_clk),
+    .rst_n     (core_reset_n),
+    .smp_valid (smp_valid),
+    .smp_i     (smp_i),
+    .smp_q     (smp_q),
+    .pin_valid (pin_smp_valid),
+    .pin_i     (pin_smp_i),
+    .pin_q     (pin_smp_q)
+  );
+
   // sample intake
   logic [BANKS-1:0]                 bank_smp_valid;
   logic [BANKS-1:0][SAMPLE_W-1:0]   bank_smp_i;
@@ -92,9 +108,9 @@
     .clk             (core_clk),
     .rst_n           (core_reset_n),
     .test_enable     (test_enable),
-    .smp_valid       (smp_valid),
-    .smp_i           (smp_i),
-    .smp_q           (smp_q),
+    .smp_valid       (pin_smp_valid),
+    .smp_i           (pin_smp_i),
+    .smp_q           (pin_smp_q),
     .bank_valid      (bank_smp_valid),
     .bank_i          (bank_smp_i),
     .bank_q          (bank_smp_q),
@@ -277,7 +293,11 @@
     .report_data     (report_data)
   );
 
-  // report port
+  // report queue
+  logic                           staged_valid;
+  logic                           staged_ready;
+  logic [127:0]                   staged_data;
+
   acq_report_out u_report_out (
     .clk          (core_clk),
     .rst_n        (core_reset_n),
@@ -285,6 +305,18 @@
     .report_valid (report_valid),
     .report_ready (report_ready),
     .report_data  (report_data),
+    .rpt_valid    (staged_valid),
+    .rpt_ready    (staged_ready),
+    .rpt_data     (staged_data)
+  );
+
+  // report port, at the east pins
+  acq_report_pins u_report_pins (
+    .clk          (core_clk),
+    .rst_n        (core_reset_n),
+    .staged_valid (staged_valid),
+    .staged_ready (staged_ready),
+    .staged_data  (staged_data),
     .rpt_valid    (rpt_valid),
     .rpt_ready    (rpt_ready),
     .rpt_data     (rpt_data)
--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -116,6 +116,7 @@
   int sample_gap = SEGMENT;
   int gap_once = 0;
   bit stray_sample = 0;
+  bit boundary_stray = 0;
   longint sample_count = 0;
   longint last_frame_latch = -1;
   logic [3:0] segment_i [SEGMENT];
@@ -207,6 +208,12 @@
       default: rpt_ready <= ($urandom % 100) < ready_percent;
     endcase
 
+    // a stray strobe in the last cycle of each core reset pulse, to be dropped
+    if (boundary_stray && cycle == release_cycle + 3) begin
+      boundary_stray = 0;
+      stray_sample = 1;
+    end
+
     // sample port; the values between strobes are noise the core must ignore
     smp_valid <= 1'b0;
     smp_i <= 4'($urandom);
@@ -745,6 +752,7 @@
     core_rst_n = 1'b1;
     release_cycle = cycle;
     valid_quiet_to = cycle + 5;
+    boundary_stray = 1;
     staged_known = 0;
     note($sformatf("core_rst_n low for %0d cycles, from cycle %0d to %0d", width, reset_assert_cycle, release_cycle));
   endtask
