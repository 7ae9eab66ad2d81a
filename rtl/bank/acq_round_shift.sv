// Right shift with the increment that rounds the quotient half to even
module acq_round_shift #(
  parameter int WIDTH = 13,
  parameter int SHIFT_W = 3,
  parameter bit SIGNED = 1'b1
) (
  input  logic [WIDTH-1:0]   value,
  input  logic [SHIFT_W-1:0] shift,
  output logic [WIDTH-1:0]   quotient,
  output logic               increment
);

  logic [WIDTH-1:0] remainder_mask;
  logic [WIDTH-1:0] half_mask;
  logic guard;
  logic sticky;

  if (SIGNED) begin : g_signed
    assign quotient = $signed(value) >>> shift;
  end else begin : g_unsigned
    assign quotient = value >> shift;
  end

  // bits shifted out, and the top one of them
  assign remainder_mask = ~({WIDTH{1'b1}} << shift);
  assign half_mask = remainder_mask & ~(remainder_mask >> 1);

  assign guard = |(value & half_mask);
  assign sticky = |(value & (remainder_mask >> 1));
  assign increment = guard & (sticky | quotient[0]);

endmodule
