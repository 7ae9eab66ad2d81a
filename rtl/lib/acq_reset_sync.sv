// Reset synchronizer: rst_n falls at the second clk edge after the pin falls, and rises at the fourth after it rises
module acq_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic [1:0] release_pipe;
  logic [1:0] retime_pipe;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      release_pipe <= 2'b00;
    end else begin
      release_pipe <= {release_pipe[0], 1'b1};
    end
  end

  // The pair's output can fall anywhere in the cycle, and it feeds
  // synchronous resets only, so we retime it with two plain flops.
  always_ff @(posedge clk) begin
    retime_pipe <= {retime_pipe[0], release_pipe[1]};
  end

  assign rst_n = retime_pipe[1];

endmodule
