// Two-clock queue used for the command and reply paths of the AHB-Lite slave.
// Entries are kept in a register array in the write domain, and each half sees
// the other's Gray-coded pointer through two-flop synchronizers. The read half
// presents the head entry from its own output register. Each half has a reset
// synchronizer fed by both reset pins, works only while both halves have left
// reset, and in a cycle in which its own reset is asserted reports neither
// room nor data and moves no pointer.
module acq_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4,
  parameter int WRITE_SETTLE = 2,
  parameter int READ_SETTLE = 2
) (
  input  logic             async_rst_n,
  input  logic             test_enable,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,
  output logic             write_active,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_active
);

  // After its reset a half counts its settle time, clears its pointer and
  // raises its released flag. The settle time must cover three cycles of the
  // other clock. By then the other half has stopped, so our pointer may jump
  // to zero, and a released flag from before the reset has left our
  // synchronizer. write_rst_n and read_rst_n only speed up a reset that the
  // pins also give, and must never be asserted alone.

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int WRITE_COUNT_BITS = $clog2(WRITE_SETTLE + 1);
  localparam int READ_COUNT_BITS = $clog2(READ_SETTLE + 1);

  // full when the pointers differ in their two top Gray bits only
  localparam logic [INDEX_BITS:0] FULL_MASK = (INDEX_BITS + 1)'(3) << (INDEX_BITS - 1);

  // The entries are registers, a packed vector of words, since each has a
  // clock gate of its own and so the store is no memory with one write clock.
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [INDEX_BITS:0] write_pointer;
  logic [INDEX_BITS:0] write_pointer_gray;
  logic [INDEX_BITS:0] write_pointer_next;
  logic [INDEX_BITS:0] write_pointer_gray_sync;
  logic [INDEX_BITS:0] read_pointer;
  logic [INDEX_BITS:0] read_pointer_gray;
  logic [INDEX_BITS:0] read_pointer_next;
  logic [INDEX_BITS:0] read_pointer_gray_sync;

  logic write_sync_rst_n;
  logic write_local_rst_n;
  logic [WRITE_COUNT_BITS-1:0] write_settle_count;
  logic write_clear;
  logic write_released;
  logic read_released_sync;

  logic read_sync_rst_n;
  logic read_local_rst_n;
  logic [READ_COUNT_BITS-1:0] read_settle_count;
  logic read_clear;
  logic read_released;
  logic write_released_sync;

  logic push;
  logic storage_rst_n;
  logic stored;
  logic read_holding;
  logic load;
  logic data_clk;

  // write half reset
  acq_reset_sync u_write_reset_sync (
    .clk         (write_clk),
    .async_rst_n (async_rst_n),
    .rst_n       (write_sync_rst_n)
  );

  assign write_local_rst_n = write_sync_rst_n & write_rst_n;
  assign write_clear = write_local_rst_n & (write_settle_count == WRITE_COUNT_BITS'(WRITE_SETTLE - 1));

  always_ff @(posedge write_clk) begin
    if (!write_local_rst_n) begin
      write_settle_count <= '0;
      write_released <= 1'b0;
      write_active <= 1'b0;
    end else begin
      if (write_settle_count != WRITE_COUNT_BITS'(WRITE_SETTLE)) begin
        write_settle_count <= write_settle_count + 1'b1;
      end
      write_released <= write_settle_count == WRITE_COUNT_BITS'(WRITE_SETTLE);
      write_active <= write_released & read_released_sync;
    end
  end

  acq_sync_bit u_read_released_sync (
    .clk      (write_clk),
    .async_in (read_released),
    .sync_out (read_released_sync)
  );

  // write pointer and storage
  // write_active is a register and clears one edge late
  assign write_ready = write_active & write_local_rst_n & (write_pointer_gray != (read_pointer_gray_sync ^ FULL_MASK));
  assign push = write_valid & write_ready;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Storage, one clock gate an entry. The entries have no reset value, and
  // their reset is the write half's once that half has seen the read half's
  // released flag fall: each half enters its reset at its own synchronizer,
  // and the read half may go on loading its head entry for a few of its
  // cycles after the write half has entered its reset. A gate is open for its
  // entry's push and while the entries' reset is asserted, so no entry
  // changes while the read half may still take it.
  assign storage_rst_n = write_local_rst_n | read_released_sync;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    acq_clock_gate u_gate (
      .clk         (write_clk),
      .enable      ((push && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry)) | ~storage_rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage[entry] <= write_data;
    end
  end

  // read half reset
  acq_reset_sync u_read_reset_sync (
    .clk         (read_clk),
    .async_rst_n (async_rst_n),
    .rst_n       (read_sync_rst_n)
  );

  assign read_local_rst_n = read_sync_rst_n & read_rst_n;
  assign read_clear = read_local_rst_n & (read_settle_count == READ_COUNT_BITS'(READ_SETTLE - 1));

  always_ff @(posedge read_clk) begin
    if (!read_local_rst_n) begin
      read_settle_count <= '0;
      read_released <= 1'b0;
      read_active <= 1'b0;
    end else begin
      if (read_settle_count != READ_COUNT_BITS'(READ_SETTLE)) begin
        read_settle_count <= read_settle_count + 1'b1;
      end
      read_released <= read_settle_count == READ_COUNT_BITS'(READ_SETTLE);
      read_active <= read_released & write_released_sync;
    end
  end

  acq_sync_bit u_write_released_sync (
    .clk      (read_clk),
    .async_in (write_released),
    .sync_out (write_released_sync)
  );

  // pointer synchronizers
  for (genvar bit_index = 0; bit_index <= INDEX_BITS; bit_index++) begin : g_pointer_sync
    acq_sync_bit u_write_pointer_sync (
      .clk      (read_clk),
      .async_in (write_pointer_gray[bit_index]),
      .sync_out (write_pointer_gray_sync[bit_index])
    );

    acq_sync_bit u_read_pointer_sync (
      .clk      (write_clk),
      .async_in (read_pointer_gray[bit_index]),
      .sync_out (read_pointer_gray_sync[bit_index])
    );
  end

  // read pointer and output register
  assign stored = read_active & read_local_rst_n & (read_pointer_gray != write_pointer_gray_sync);
  assign load = stored & (!read_valid | read_ready);
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (load) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_local_rst_n) begin
      read_holding <= 1'b0;
    end else begin
      read_holding <= load | (read_holding & !read_ready & read_active);
    end
  end

  assign read_valid = read_holding & read_local_rst_n;

  acq_clock_gate u_data_gate (
    .clk         (read_clk),
    .enable      (load | ~read_local_rst_n),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!read_local_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= storage[read_pointer[INDEX_BITS-1:0]];
    end
  end

endmodule
