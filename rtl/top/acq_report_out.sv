// Report queue and the registered report port. Reports from the peak merge wait
// in a four-entry queue, and the head moves into the output registers whenever
// rpt_valid is 0. The data registers hold while rpt_valid is 1, so rpt_ready
// only decides whether rpt_valid falls.
module acq_report_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         report_valid,
  output logic         report_ready,
  input  logic [127:0] report_data,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [127:0] rpt_data
);

  localparam int DEPTH = 4;
  localparam int INDEX_BITS = $clog2(DEPTH);

  // The entries are registers, a packed vector of words, since each has a
  // clock gate of its own and so the store is no memory with one write clock.
  logic [DEPTH-1:0][127:0] storage;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;
  logic [INDEX_BITS:0]   count_next;
  logic                  push;
  logic                  pop;
  logic                  hold_valid;
  logic                  load_valid;

  // Local reset copy for the queue. rpt_valid and rpt_data keep the port
  // reset, since the pin's reset window is counted to them.
  (* keep *) logic queue_rst_n;

  always_ff @(posedge clk) begin
    queue_rst_n <= rst_n;
  end

  // queue
  assign push = report_valid & report_ready;
  assign pop = !rpt_valid & (count != '0);
  assign count_next = count + {{INDEX_BITS{1'b0}}, push} - {{INDEX_BITS{1'b0}}, pop};

  always_ff @(posedge clk) begin
    if (!queue_rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      report_ready <= 1'b1;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count_next;
      report_ready <= count_next != (INDEX_BITS + 1)'(DEPTH);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    acq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_index == INDEX_BITS'(entry)) | ~queue_rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage[entry] <= report_data;
    end
  end

  // rpt_ready meets one gate before rpt_valid's register, because its input
  // budget is short, so the reset and hold terms are formed beforehand.
  assign hold_valid = rpt_valid & rst_n;
  assign load_valid = pop & rst_n;

  always_ff @(posedge clk) begin
    rpt_valid <= (hold_valid & !rpt_ready) | load_valid;
  end

  // The port registers stay on the free clock, because the later revision
  // hangs its report stage at the east pins on their clock leaf.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_data <= '0;
    end else if (pop) begin
      rpt_data <= storage[read_index];
    end
  end

endmodule
