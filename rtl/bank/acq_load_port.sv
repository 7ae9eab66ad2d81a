// Load port: beat register, 256-bit staging register and pending writes
module acq_load_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         ld_valid,
  input  logic         ld_code,
  input  logic [7:0]   ld_addr,
  input  logic [2:0]   ld_index,
  input  logic [31:0]  ld_data,
  input  logic         ld_commit,
  input  logic         context_done,
  input  logic         code_done,
  output logic [255:0] staging,
  output logic [7:0]   address,
  output logic         context_pending,
  output logic         code_pending
);

  // beat register
  logic        beat_valid;
  logic        beat_code;
  logic [7:0]  beat_address;
  logic [2:0]  beat_index;
  logic [31:0] beat_data;
  logic        beat_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ld_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_code    <= ld_code;
    beat_address <= ld_addr;
    beat_index   <= ld_index;
    beat_data    <= ld_data;
    beat_commit  <= ld_commit;
  end

  // staging slices
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    logic        slice_clk;
    logic [31:0] value;

    acq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((beat_valid && beat_index == 3'(slice)) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      value <= beat_data;
    end

    assign staging[32*slice +: 32] = value;
  end

  // The top sends no beat until the write is done, so the staging register
  // and the address hold still while a write waits for its cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_pending <= 1'b0;
      code_pending    <= 1'b0;
    end else if (beat_valid && beat_commit) begin
      context_pending <= ~beat_code;
      code_pending    <= beat_code;
    end else begin
      context_pending <= context_pending & ~context_done;
      code_pending    <= code_pending & ~code_done;
    end
  end

  // write address, taken at the commit beat
  logic address_clk;

  acq_clock_gate u_address_gate (
    .clk         (clk),
    .enable      ((beat_valid & beat_commit) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= beat_address;
  end

endmodule
