// Output lane FIFO across core_clk and word_clk

module hmc_async_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write,
  input  logic [63:0] write_data,
  input  logic        rewind,
  output logic [3:0]  read_pointer,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        pointer_rst_n,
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
  logic       flush_flag;
  logic [3:0] read_count;
  logic [3:0] read_gray;
  logic [3:0] read_gray_sync;
  logic [3:0] write_gray_sync;
  logic       flush_sync;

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
      flush_flag <= 1'b0;
    end else if (rewind) begin
      write_count <= read_pointer;
      write_gray <= to_gray(read_pointer);
      flush_flag <= ~flush_flag;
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

  // Synchronize the write pointer and flush flag
  hmc_sync #(.WIDTH(5)) write_sync (
    .clk (read_clk),
    .d   ({flush_flag, write_gray}),
    .q   ({flush_sync, write_gray_sync})
  );

  // Hold off reads after a reset until the write side has rewound. The wait
  // ends one cycle after the toggle is seen, when the write pointer that
  // changed with it has passed its synchronizer as well.
  logic flush_copy;
  logic flush_wait;
  logic flush_seen;

  assign flush_seen = flush_sync ^ flush_copy;

  always_ff @(posedge read_clk) begin
    if (!pointer_rst_n) begin
      flush_copy <= 1'b0;
    end else if (read_rst_n && flush_seen) begin
      flush_copy <= flush_sync;
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      flush_wait <= 1'b1;
    end else if (flush_seen) begin
      flush_wait <= 1'b0;
    end
  end

  // The read pointer is reset by the core reset only. It keeps counting
  // delivered frames through a word reset, so that the write side can
  // rewind to it and the core domain can tell which events were lost.
  logic       transfer;
  logic [3:0] read_next;
  logic       frame_ready;
  logic       head_load;

  assign transfer = out_valid & out_ready;
  assign read_next = read_count + {3'b000, transfer};
  assign frame_ready = ~flush_wait & (from_gray(write_gray_sync) != read_next);
  assign head_load = transfer | ~out_valid;

  always_ff @(posedge read_clk) begin
    if (!pointer_rst_n) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (transfer) begin
      read_count <= read_next;
      read_gray <= to_gray(read_next);
    end
  end

  // Load the output register
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (head_load) begin
      out_valid <= frame_ready;
      if (frame_ready) begin
        out_data <= entry[read_next[2:0]];
      end
    end
  end

  assign frame_sent = transfer;

endmodule
