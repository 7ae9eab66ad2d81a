// AHB-Lite slave for the register map. A transfer is checked in its address
// phase, and a bad size, alignment or offset, or a core in reset, gets the
// two-cycle ERROR. Writes are posted into the command queue in their data
// phase. Reads post a command with no data and wait for the core's reply,
// which ends with ERROR instead if the core is reset while we wait.
module acq_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_enable,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        core_running,

  output logic        command_valid,
  output logic [42:0] command_data,
  input  logic        command_ready,

  input  logic        reply_valid,
  input  logic [31:0] reply_data,
  output logic        reply_ready,
  input  logic        reply_active
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ_POST,
    READ_WAIT,
    READ_DONE,
    ERROR_FIRST,
    ERROR_LAST
  } phase_t;

  phase_t     phase;
  logic [9:0] offset;
  logic       take;
  logic       word_access;
  logic       mapped;
  logic       refused;
  logic       write_phase;
  logic       read_post;
  logic       reply_taken;
  logic       offset_clk;
  logic       data_clk;
  logic       unused;

  // address phase checks
  // SEQ and NONSEQ are taken alike
  assign take = hsel & hready & htrans[1];
  assign unused = htrans[0];
  assign word_access = (hsize == 3'b010) & (haddr[1:0] == 2'b00);

  always_comb begin
    mapped = 1'b0;
    if (haddr[11:4] == 8'h00) mapped = 1'b1;
    if (haddr[11:6] == 6'h01) mapped = 1'b1;
    if (haddr[11:2] == 10'h020) mapped = 1'b1;
    if (haddr[11:4] == 8'h0C) mapped = 1'b1;
    if (haddr[11:2] == 10'h034) mapped = 1'b1;
    if (haddr[11:8] == 4'h1) mapped = 1'b1;
  end

  assign refused = !word_access | !mapped | !core_running;

  // data phase
  assign write_phase = phase == WRITE;
  assign read_post = (phase == READ_POST) & core_running & reply_active;

  assign hreadyout = (phase == IDLE) | (phase == READ_DONE) | (phase == ERROR_LAST) | (write_phase & command_ready);
  assign hresp = (phase == ERROR_FIRST) | (phase == ERROR_LAST);

  assign command_valid = write_phase | read_post;
  assign command_data = {write_phase, offset, hwdata & {32{write_phase}}};
  assign reply_ready = (phase == READ_WAIT) & core_running;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= IDLE;
    end else begin
      case (phase)
        READ_POST: begin
          if (!core_running) begin
            phase <= ERROR_FIRST;
          end else if (read_post & command_ready) begin
            phase <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (!core_running) begin
            phase <= ERROR_FIRST;
          end else if (reply_valid) begin
            phase <= READ_DONE;
          end
        end
        ERROR_FIRST: begin
          phase <= ERROR_LAST;
        end
        default: begin
        end
      endcase

      // next transfer, taken in the cycle that ends the present one
      if (hreadyout) begin
        if (!take) begin
          phase <= IDLE;
        end else if (refused) begin
          phase <= ERROR_FIRST;
        end else if (hwrite) begin
          phase <= WRITE;
        end else begin
          phase <= READ_POST;
        end
      end
    end
  end

  // address of the transfer taken
  acq_clock_gate u_offset_gate (
    .clk         (hclk),
    .enable      ((hreadyout & take) | ~hresetn),
    .test_enable (test_enable),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (!hresetn) begin
      offset <= '0;
    end else begin
      offset <= haddr[11:2];
    end
  end

  // Read data. hrdata is 0 in every phase but READ_DONE, so the gate opens
  // only to take the reply and to clear it again.
  assign reply_taken = (phase == READ_WAIT) & core_running & reply_valid;

  acq_clock_gate u_data_gate (
    .clk         (hclk),
    .enable      (reply_taken | (phase == READ_DONE) | ~hresetn),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (reply_taken) begin
      hrdata <= reply_data;
    end else begin
      hrdata <= '0;
    end
  end

endmodule
