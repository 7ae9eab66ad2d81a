// Carrier NCO and cos/sin table.
// The phase register holds P(j+1) while sample j is in this stage, so the
// phase of sample j comes from the switch multiplexer, which takes word A's
// phase on a slot's first sample and the register otherwise. The adder sits
// behind that one multiplexer and closes the loop. After a slot's last sample
// the register holds P(24) for one cycle, and the write-back takes it there.
module acq_carrier_nco
  import acq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              rate_load,
  input  logic [31:0]       rate_start,
  input  logic              first,
  input  logic              advance,
  input  logic              sample,
  input  logic [31:0]       phase_start,
  output logic [31:0]       phase,
  output logic signed [3:0] cosine,
  output logic signed [3:0] sine
);

  // rate, loaded the cycle before sample 0
  logic        rate_clk;
  logic [31:0] rate;

  acq_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (rate_load | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate <= rate_start;
  end

  // phase loop
  logic        phase_clk;
  logic [31:0] current_phase;

  assign current_phase = first ? phase_start : phase;

  acq_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase <= current_phase + rate;
  end

  // table: round(7 cos(2 pi (k + 0.5) / 16)) and round(7 sin(...))
  logic              table_clk;
  logic signed [3:0] table_cosine;
  logic signed [3:0] table_sine;

  always_comb begin
    unique case (current_phase[31:28])
      4'd0:  {table_cosine, table_sine} = { 4'sd7,  4'sd1};
      4'd1:  {table_cosine, table_sine} = { 4'sd6,  4'sd4};
      4'd2:  {table_cosine, table_sine} = { 4'sd4,  4'sd6};
      4'd3:  {table_cosine, table_sine} = { 4'sd1,  4'sd7};
      4'd4:  {table_cosine, table_sine} = {-4'sd1,  4'sd7};
      4'd5:  {table_cosine, table_sine} = {-4'sd4,  4'sd6};
      4'd6:  {table_cosine, table_sine} = {-4'sd6,  4'sd4};
      4'd7:  {table_cosine, table_sine} = {-4'sd7,  4'sd1};
      4'd8:  {table_cosine, table_sine} = {-4'sd7, -4'sd1};
      4'd9:  {table_cosine, table_sine} = {-4'sd6, -4'sd4};
      4'd10: {table_cosine, table_sine} = {-4'sd4, -4'sd6};
      4'd11: {table_cosine, table_sine} = {-4'sd1, -4'sd7};
      4'd12: {table_cosine, table_sine} = { 4'sd1, -4'sd7};
      4'd13: {table_cosine, table_sine} = { 4'sd4, -4'sd6};
      4'd14: {table_cosine, table_sine} = { 4'sd6, -4'sd4};
      default: {table_cosine, table_sine} = { 4'sd7, -4'sd1};
    endcase
  end

  acq_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (sample | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    cosine <= table_cosine;
    sine   <= table_sine;
  end

endmodule
