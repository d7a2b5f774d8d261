// Per-lane frame banks, write queues and part index

module hmc_event_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,

  input  logic [1:0]       frame_count,
  input  logic [2:0][63:0] frame_data,
  input  logic [9:0]       frame_addr,
  input  logic             part_valid,
  input  logic [7:0]       part_tag,
  input  logic [9:0]       part_start,
  input  logic [9:0]       part_frames,
  input  logic [10:0]      alloc_pointer,

  input  logic [3:0]       read_enable,
  input  logic [3:0][7:0]  read_row,
  input  logic [3:0][1:0]  read_slot,
  output logic [3:0]       bank_full,
  output logic [3:0]       slot_valid,
  output logic [255:0]     slot_data,

  output logic             entry_valid,
  output logic [9:0]       entry_start,
  output logic [9:0]       entry_frames,
  input  logic             entry_pop,

  input  logic             release_valid,
  input  logic [9:0]       release_frames,

  output logic [10:0]      fill,
  output logic [3:0]       write_buffer_free
);

  // Index write buffer pointers
  logic [3:0] buffer_head;
  logic [3:0] buffer_tail;

  // Steer incoming frames to banks
  logic [7:0]       next_row;
  logic [3:0][1:0]  frame_offset;
  logic [3:0]       frame_valid;
  logic [3:0][7:0]  frame_row;
  logic [3:0][63:0] frame_word;

  assign next_row = frame_addr[9:2] + 8'd1;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      frame_offset[bank] = 2'(bank) - frame_addr[1:0];
      frame_valid[bank] = frame_offset[bank] < frame_count;
      frame_row[bank] = (2'(bank) < frame_addr[1:0]) ? next_row : frame_addr[9:2];
      unique case (frame_offset[bank])
        2'd0: frame_word[bank] = frame_data[0];
        2'd1: frame_word[bank] = frame_data[1];
        default: frame_word[bank] = frame_data[2];
      endcase
    end
  end

  // Frame banks
  logic [3:0]           part_queued;
  logic [3:0]           read_returned;
  logic [3:0][1:0]      slot_returned;
  logic [3:0][63:0]     bank_word;

  for (genvar b = 0; b < 4; b++) begin : banks
    logic             queue_head;
    logic             queue_tail;
    logic [1:0]       occupied;
    logic [1:0][3:0]  part;
    logic [1:0][7:0]  row;
    logic [1:0][63:0] word;
    logic             write_now;
    logic             read_now;

    assign bank_full[b] = &occupied;
    assign write_now = bank_full[b] | (|occupied & ~read_enable[b]);
    assign read_now = read_enable[b] & ~write_now;

    // Write queue entries, each frame tagged with the buffer slot its part will take
    for (genvar e = 0; e < 2; e++) begin : entries
      logic        entry_clk;
      logic [3:0]  entry_part;
      logic [7:0]  entry_row;
      logic [63:0] entry_word;

      hmc_clock_gate gate (
        .clk       (clk),
        .enable    (frame_valid[b] & (queue_tail == 1'(e))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_part <= buffer_tail;
        entry_row <= frame_row[b];
        entry_word <= frame_word[b];
      end

      assign part[e] = entry_part;
      assign row[e] = entry_row;
      assign word[e] = entry_word;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          occupied[e] <= 1'b0;
        end else if (frame_valid[b] & (queue_tail == 1'(e))) begin
          occupied[e] <= 1'b1;
        end else if (write_now & (queue_head == 1'(e))) begin
          occupied[e] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_head <= 1'b0;
        queue_tail <= 1'b0;
      end else begin
        queue_head <= queue_head ^ write_now;
        queue_tail <= queue_tail ^ frame_valid[b];
      end
    end

    // Head part still queued here
    assign part_queued[b] = (occupied[0] & (part[0] == buffer_head)) | (occupied[1] & (part[1] == buffer_head));

    // Bank input registers
    logic        bank_enable;
    logic        bank_write;
    logic [7:0]  bank_address;
    logic [63:0] bank_data;
    logic        data_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_enable <= 1'b0;
        bank_write <= 1'b0;
      end else begin
        bank_enable <= write_now | read_now;
        bank_write <= write_now;
      end
    end

    always_ff @(posedge clk) begin
      bank_address <= write_now ? row[queue_head] : read_row[b];
    end

    hmc_clock_gate data_gate (
      .clk       (clk),
      .enable    (write_now),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      bank_data <= word[queue_head];
    end

    hmc_sram_256x64 bank (
      .clk          (clk),
      .test_mode    (test_mode),
      .chip_enable  (bank_enable),
      .write_enable (bank_write),
      .address      (bank_address),
      .write_data   (bank_data),
      .read_data    (bank_word[b])
    );

    // Read slot pipeline
    logic       read_issued;
    logic [1:0] slot_issued;
    logic       read_done;
    logic [1:0] slot_done;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_issued <= 1'b0;
        read_done <= 1'b0;
      end else begin
        read_issued <= read_now;
        read_done <= read_issued;
      end
    end

    always_ff @(posedge clk) begin
      slot_issued <= read_slot[b];
      slot_done <= slot_issued;
    end

    assign read_returned[b] = read_done;
    assign slot_returned[b] = slot_done;
  end

  // Lane slot register
  for (genvar s = 0; s < 4; s++) begin : slots
    logic        hit;
    logic [63:0] gathered;
    logic        slot_clk;
    logic [63:0] slot_word;

    always_comb begin
      hit = 1'b0;
      gathered = '0;
      for (int bank = 0; bank < 4; bank++) begin
        if (read_returned[bank] && slot_returned[bank] == 2'(s)) begin
          hit = 1'b1;
          gathered = gathered | bank_word[bank];
        end
      end
    end

    hmc_clock_gate gate (
      .clk       (clk),
      .enable    (hit | slot_valid[s] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (!rst_n) begin
        slot_word <= '0;
      end else begin
        slot_word <= gathered;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
      end else begin
        slot_valid[s] <= hit;
      end
    end

    assign slot_data[64*s +: 64] = slot_word;
  end

  // Index write buffer
  logic [7:0][27:0] buffer_entry;
  logic [27:0]      buffer_out;
  logic             head_ready;

  for (genvar i = 0; i < 8; i++) begin : buffer
    logic entry_clk;
    logic [27:0] stored;

    hmc_clock_gate gate (
      .clk       (clk),
      .enable    (part_valid & (buffer_tail[2:0] == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {part_tag, part_start, part_frames};
    end

    assign buffer_entry[i] = stored;
  end

  assign buffer_out = buffer_entry[buffer_head[2:0]];
  assign write_buffer_free = 4'd8 - (buffer_tail - buffer_head);

  // Hold the head until none of its frames is left in a bank queue. The
  // pointers carry a wrap bit, so a queued frame matches the head pointer only
  // when it belongs to the head part.
  assign head_ready = (buffer_head != buffer_tail) & ~|part_queued;

  // Index port arbitration
  logic [6:0] index_head;
  logic [6:0] index_tail;
  logic [1:0] fetch_pending;
  logic [4:0] prefetch_claimed;
  logic       index_empty;
  logic       prefetch_room;
  logic       bypass;
  logic       index_write;
  logic       index_read;

  assign index_empty = index_head == index_tail;
  assign prefetch_room = prefetch_claimed < 5'd24;
  assign bypass = head_ready & index_empty & ~|fetch_pending & prefetch_room;
  assign index_write = head_ready & ~bypass;
  assign index_read = ~head_ready & ~index_empty & prefetch_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      index_head <= '0;
      index_tail <= '0;
      fetch_pending <= '0;
    end else begin
      if (head_ready) begin
        buffer_head <= buffer_head + 4'd1;
      end
      if (part_valid) begin
        buffer_tail <= buffer_tail + 4'd1;
      end
      if (index_read) begin
        index_head <= index_head + 7'd1;
      end
      if (index_write) begin
        index_tail <= index_tail + 7'd1;
      end
      fetch_pending <= {fetch_pending[0], index_read};
    end
  end

  // Index input registers
  logic        index_enable;
  logic        index_write_enable;
  logic [5:0]  index_address;
  logic [27:0] index_data;
  logic        index_clk;
  logic [19:0] index_word;
  logic [7:0]  unused_index_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_enable <= 1'b0;
      index_write_enable <= 1'b0;
    end else begin
      index_enable <= index_write | index_read;
      index_write_enable <= index_write;
    end
  end

  always_ff @(posedge clk) begin
    index_address <= index_write ? index_tail[5:0] : index_head[5:0];
  end

  hmc_clock_gate index_gate (
    .clk       (clk),
    .enable    (index_write),
    .scan_en   (scan_en),
    .gated_clk (index_clk)
  );

  always_ff @(posedge index_clk) begin
    index_data <= buffer_out;
  end

  // The builder takes no tag, so the stored tag is not read back
  hmc_sram_64x28 index (
    .clk          (clk),
    .test_mode    (test_mode),
    .chip_enable  (index_enable),
    .write_enable (index_write_enable),
    .address      (index_address),
    .write_data   (index_data),
    .read_data    ({unused_index_tag, index_word})
  );

  // Prefetch queue
  logic [4:0]        prefetch_head;
  logic [4:0]        prefetch_tail;
  logic [4:0]        prefetch_used;
  logic              prefetch_push;
  logic [19:0]       prefetch_in;
  logic [23:0][19:0] prefetch_entry;
  logic [19:0]       prefetch_out;
  logic              prefetch_claim;

  // Macro data and bypass never arrive together, because a bypass needs an
  // idle read pipeline
  assign prefetch_push = bypass | fetch_pending[1];
  assign prefetch_claim = bypass | index_read;
  assign prefetch_in = fetch_pending[1] ? index_word : buffer_out[19:0];

  for (genvar i = 0; i < 24; i++) begin : prefetch
    logic entry_clk;
    logic [19:0] stored;

    hmc_clock_gate gate (
      .clk       (clk),
      .enable    (prefetch_push & (prefetch_tail == 5'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= prefetch_in;
    end

    assign prefetch_entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_head <= '0;
      prefetch_tail <= '0;
      prefetch_used <= '0;
      prefetch_claimed <= '0;
      entry_valid <= 1'b0;
    end else begin
      if (entry_pop) begin
        prefetch_head <= (prefetch_head == 5'd23) ? 5'd0 : prefetch_head + 5'd1;
      end
      if (prefetch_push) begin
        prefetch_tail <= (prefetch_tail == 5'd23) ? 5'd0 : prefetch_tail + 5'd1;
      end
      if (prefetch_push & ~entry_pop) begin
        prefetch_used <= prefetch_used + 5'd1;
      end else if (~prefetch_push & entry_pop) begin
        prefetch_used <= prefetch_used - 5'd1;
      end
      if (prefetch_claim & ~entry_pop) begin
        prefetch_claimed <= prefetch_claimed + 5'd1;
      end else if (~prefetch_claim & entry_pop) begin
        prefetch_claimed <= prefetch_claimed - 5'd1;
      end
      entry_valid <= prefetch_push | (prefetch_used > 5'(entry_pop));
    end
  end

  assign prefetch_out = prefetch_entry[prefetch_head];
  assign entry_start = prefetch_out[19:10];
  assign entry_frames = prefetch_out[9:0];

  // Frame accounting
  logic [10:0] free_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pointer <= '0;
      fill <= '0;
    end else begin
      if (release_valid) begin
        free_pointer <= free_pointer + 11'(release_frames);
      end
      fill <= alloc_pointer - free_pointer;
    end
  end

endmodule
