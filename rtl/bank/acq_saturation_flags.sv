// Coherent and noncoherent saturation flags of each context over its dwell
module acq_saturation_flags
  import acq_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       clear,
  input  logic [4:0] clear_slot,
  input  logic       coherent_clip,
  input  logic [4:0] coherent_slot,
  input  logic       noncoherent_clip,
  input  logic [4:0] noncoherent_slot,
  input  logic [4:0] read_slot,
  output logic [1:0] flags
);

  logic [SLOTS-1:0] coherent_flag;
  logic [SLOTS-1:0] noncoherent_flag;
  logic coherent_clk;
  logic noncoherent_clk;

  // No clip can come on a dwell's first segment, which writes without adding,
  // so the clear there needs no priority and the flags need no reset.
  acq_clock_gate u_coherent_gate (
    .clk         (clk),
    .enable      (clear | coherent_clip | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (coherent_clk)
  );

  always_ff @(posedge coherent_clk) begin
    for (int context_slot = 0; context_slot < SLOTS; context_slot++) begin
      if (clear && clear_slot == 5'(context_slot)) begin
        coherent_flag[context_slot] <= 1'b0;
      end else if (coherent_clip && coherent_slot == 5'(context_slot)) begin
        coherent_flag[context_slot] <= 1'b1;
      end
    end
  end

  acq_clock_gate u_noncoherent_gate (
    .clk         (clk),
    .enable      (clear | noncoherent_clip | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (noncoherent_clk)
  );

  always_ff @(posedge noncoherent_clk) begin
    for (int context_slot = 0; context_slot < SLOTS; context_slot++) begin
      if (clear && clear_slot == 5'(context_slot)) begin
        noncoherent_flag[context_slot] <= 1'b0;
      end else if (noncoherent_clip && noncoherent_slot == 5'(context_slot)) begin
        noncoherent_flag[context_slot] <= 1'b1;
      end
    end
  end

  always_comb begin
    flags = '0;
    for (int context_slot = 0; context_slot < SLOTS; context_slot++) begin
      if (read_slot == 5'(context_slot)) begin
        flags = {noncoherent_flag[context_slot], coherent_flag[context_slot]};
      end
    end
  end

endmodule
