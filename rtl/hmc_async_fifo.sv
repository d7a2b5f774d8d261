// Output lane FIFO across core_clk and word_clk

module hmc_async_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write,
  input  logic [63:0] write_data,
  input  logic        rewind,
  input  logic        flush_acknowledge,
  output logic        flush_requested,
  output logic        flush_waiting,
  output logic [3:0]  read_pointer,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        pointer_rst_n,
  input  logic        read_reset_seen,
  input  logic        scan_en,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,
  output logic        frame_sent
);

  // Convert to and from Gray code
  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  logic [3:0] write_count;
  logic [3:0] write_gray;
  logic [3:0] read_count;
  logic [3:0] read_gray;
  logic [3:0] read_gray_sync;
  logic [3:0] write_gray_sync;
  logic       acknowledge_sync;
  logic       flush_request;

  // Synchronize the read pointer
  hmc_sync #(.WIDTH(4)) read_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  // Register the read pointer in binary, off the stream builder's request path
  always_ff @(posedge write_clk) begin
    read_pointer <= from_gray(read_gray_sync);
  end

  // Advance or rewind the write pointer
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (rewind) begin
      write_count <= read_pointer;
      write_gray <= to_gray(read_pointer);
    end else if (write) begin
      write_count <= write_count + 4'd1;
      write_gray <= to_gray(write_count + 4'd1);
    end
  end

  // Store frames, one clock gate per entry
  logic [7:0]       entry_clk;
  logic [7:0][63:0] entry;

  for (genvar index = 0; index < 8; index++) begin : entries
    logic        entry_write;
    logic [63:0] stored;

    assign entry_write = write & (write_count[2:0] == 3'(index));

    hmc_clock_gate gate (
      .clk       (write_clk),
      .enable    (entry_write),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      stored <= write_data;
    end

    assign entry[index] = stored;
  end

  // Synchronize the flush request. The core reset drops it at once: the
  // request register clears only at the next read_clk edge, and at a slow
  // read_clk the builder, out of its own reset by then, would answer the
  // request left from before the reset.
  logic request_kept;

  assign request_kept = flush_request & pointer_rst_n;

  hmc_sync request_sync (
    .clk (write_clk),
    .d   (request_kept),
    .q   (flush_requested)
  );

  // Synchronize the wait for a flush, which tells the builder whether a read
  // side that dropped its request took the answer. The read reset raises it
  // at once, ahead of the reset's first read_clk edge, so that the builder
  // sees a reset no later than through its own copy of the word reset.
  logic wait_kept;
  logic flush_wait;

  assign wait_kept = flush_wait | ~read_rst_n;

  hmc_sync wait_sync (
    .clk (write_clk),
    .d   (wait_kept),
    .q   (flush_waiting)
  );

  // Synchronize the write pointer with the flush acknowledge, which the
  // builder raises in the cycle of the rewind
  hmc_sync #(.WIDTH(5)) write_sync (
    .clk (read_clk),
    .d   ({flush_acknowledge, write_gray}),
    .q   ({acknowledge_sync, write_gray_sync})
  );

  // Ask for a flush after every reset of the read side, and read again only
  // after a flush that answers a request raised once that reset had ended.
  // The need and the request are cleared by the core reset alone and see
  // the read reset only through read_reset_seen, whose assertion is
  // synchronous to read_clk, so the request rises only once the reset has
  // ended and its copy has fallen. The wait, the answer and the live flag
  // are cleared by the read reset. The live flag is still low in the first
  // edge after the reset, where read_reset_seen may not yet have risen when
  // the reset began close to an edge, so no answer is taken there.
  logic flush_need;
  logic flush_raise;
  logic flush_take;
  logic flush_answered;
  logic read_live;

  assign flush_raise = flush_need & ~read_reset_seen & ~flush_request & ~acknowledge_sync;
  assign flush_take = read_live & flush_request & acknowledge_sync & ~flush_need & ~read_reset_seen;

  always_ff @(posedge read_clk) begin
    if (!pointer_rst_n) begin
      flush_need <= 1'b1;
      flush_request <= 1'b0;
    end else begin
      flush_need <= read_reset_seen | (flush_need & ~flush_raise);
      flush_request <= flush_raise | (flush_request & ~acknowledge_sync);
    end
  end

  // A read side drops its request in the edge that takes the answer, and
  // its wait falls in that edge too, so that the builder can tell an answer
  // taken from one refused after a later reset
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_live <= 1'b0;
      flush_answered <= 1'b0;
      flush_wait <= 1'b1;
    end else begin
      read_live <= 1'b1;
      flush_answered <= flush_take;
      flush_wait <= flush_wait & ~flush_take;
    end
  end

  // Hold the read pointer in Gray code alone. The read reset cuts a transfer
  // asynchronously, and a Gray step changes one bit, so a transfer cut at an
  // edge moves the pointer by one frame or not at all. The pointer is reset by
  // the core reset only and keeps counting delivered frames through a word
  // reset, so that the write side can rewind to it.
  logic       valid_held;
  logic       transfer;
  logic [3:0] read_next;
  logic       frame_ready;
  logic       head_load;

  assign read_count = from_gray(read_gray);
  assign out_valid = valid_held & read_rst_n;
  assign transfer = out_valid & out_ready;
  assign read_next = read_count + {3'b000, transfer};
  assign frame_ready = ~flush_wait & ~flush_answered & (from_gray(write_gray_sync) != read_next);
  assign head_load = transfer | ~valid_held;

  always_ff @(posedge read_clk) begin
    if (!pointer_rst_n) begin
      read_gray <= '0;
    end else if (transfer) begin
      read_gray <= to_gray(read_next);
    end
  end

  // Load the output register
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      valid_held <= 1'b0;
      out_data <= '0;
    end else if (head_load) begin
      valid_held <= frame_ready;
      if (frame_ready) begin
        out_data <= entry[read_next[2:0]];
      end
    end
  end

  // Count delivered frames from a registered copy of the transfer, which
  // settles a transfer cut by the read reset before the frame counter sees it
  always_ff @(posedge read_clk) begin
    frame_sent <= transfer;
  end

endmodule
