// Record packer into 63-bit frame payloads

module hmc_packer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             record_valid,
  input  logic [109:0]     record_data,
  input  logic [6:0]       record_length,
  input  logic [7:0]       record_tag,
  input  logic             record_end,

  output logic [1:0]       frame_count,
  output logic [2:0][63:0] frame_data,
  output logic [9:0]       frame_addr,

  output logic             part_valid,
  output logic [7:0]       part_tag,
  output logic [9:0]       part_start,
  output logic [9:0]       part_frames,

  output logic [10:0]      alloc_pointer,
  output logic             record_dropped
);

  localparam int PAYLOAD = 63;
  localparam int CHUNK = 118;
  localparam int WINDOW = 3 * PAYLOAD;
  localparam logic [9:0] NEAR_LIMIT = 10'd957;

  // Stage 1: chunk of the cycle

  logic             part_open;
  logic             tag_first;
  logic [109:0]     record_kept;
  logic [6:0]       record_bits;
  logic [CHUNK-1:0] chunk_next;
  logic [6:0]       length_next;

  // Lead a new part with its tag
  assign tag_first = ~part_open & (record_valid | record_end);
  assign record_kept = record_valid ? record_data : '0;
  assign record_bits = record_valid ? record_length : 7'd0;
  assign chunk_next = tag_first ? {record_tag, record_kept} : {record_kept, 8'd0};
  assign length_next = record_bits + (tag_first ? 7'd8 : 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_open <= 1'b0;
    end else if (record_end) begin
      part_open <= 1'b0;
    end else if (record_valid) begin
      part_open <= 1'b1;
    end
  end

  // Measure the chunk against the end of window frame k. At an end token the
  // bound moves to the first bit of the frame, because padding then closes it.
  logic [2:0][8:0] bound_next;

  for (genvar k = 0; k < 3; k++) begin : bounds
    localparam logic [8:0] FULL = 9'(PAYLOAD * (k + 1));
    localparam logic [8:0] TOUCHED = 9'(PAYLOAD * k + 1);

    assign bound_next[k] = 9'(record_bits) + (tag_first ? 9'd8 : 9'd0) - (record_end ? TOUCHED : FULL);
  end

  // Stage 1 registers
  logic             chunk_tag;
  logic             chunk_record;
  logic             chunk_end;
  logic [6:0]       chunk_length;
  logic [2:0][8:0]  chunk_bound;
  logic [7:0]       chunk_event;
  logic [CHUNK-1:0] chunk_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_tag <= 1'b0;
      chunk_record <= 1'b0;
      chunk_end <= 1'b0;
      chunk_length <= 7'd0;
      chunk_bound[0] <= 9'(-PAYLOAD);
      chunk_bound[1] <= 9'(-2 * PAYLOAD);
      chunk_bound[2] <= 9'(-3 * PAYLOAD);
    end else begin
      chunk_tag <= tag_first;
      chunk_record <= record_valid;
      chunk_end <= record_end;
      chunk_length <= length_next;
      chunk_bound <= bound_next;
    end
  end

  // Clear the chunk in reset, because stage 3 ORs it into the partial frame
  // whatever its valid. A reset pulse between two edges gives only the two
  // edges of the synchronizer, too few to flush it with empty records.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_data <= '0;
    end else begin
      chunk_data <= chunk_next;
    end
  end

  always_ff @(posedge clk) begin
    chunk_event <= record_tag;
  end

  // Stage 2: pointer loop, part count and allocation

  logic [5:0]  pointer;
  logic [9:0]  part_done;
  logic        near_limit;
  logic [10:0] alloc;
  logic [9:0]  start_held;
  logic        first_pending;

  // Drop on the registered flag only, which keeps the cap compare out of the loop.
  // The flag is clear whenever the chunk holds a tag, so a dropped chunk is empty.
  logic drop;

  assign drop = near_limit & chunk_record;

  // Add the pointer to the length and to each frame bound in parallel
  logic [7:0]      sum_whole;
  logic [2:0][8:0] sum_bound;
  logic [2:0]      reached;
  logic [1:0]      frames_done;
  logic [5:0]      remainder;

  assign sum_whole = 8'(pointer) + 8'(chunk_length);

  for (genvar k = 0; k < 3; k++) begin : sums
    assign sum_bound[k] = 9'(pointer) + chunk_bound[k];
  end

  // A dropped record leaves only the pointer, and the padding at an end token
  assign reached[0] = drop ? chunk_end & (pointer != 6'd0) : ~sum_bound[0][8];
  assign reached[1] = ~drop & ~sum_bound[1][8];
  assign reached[2] = ~drop & ~sum_bound[2][8];

  // Count the frames that the chunk completes or pads
  assign frames_done = {reached[1], (reached[0] & ~reached[1]) | reached[2]};
  assign remainder = drop ? pointer : reached[1] ? sum_bound[1][5:0] : reached[0] ? sum_bound[0][5:0] : sum_whole[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 6'd0;
    end else if (chunk_end) begin
      pointer <= 6'd0;
    end else begin
      pointer <= remainder;
    end
  end

  // Count frames of the part and allocate them, adding ahead of the frame count.
  // The sums are picked with an AND-OR select, which synthesis does not fold
  // back into one adder behind the late frame count.
  logic [3:0]       frames_select;
  logic [3:0][10:0] alloc_step;
  logic [3:0][9:0]  part_step;
  logic [10:0]      alloc_next;
  logic [9:0]       part_total;
  logic             part_near;
  logic             new_stream;

  assign frames_select[0] = ~reached[0];
  assign frames_select[1] = reached[0] & ~reached[1];
  assign frames_select[2] = reached[1] & ~reached[2];
  assign frames_select[3] = reached[2];

  for (genvar k = 0; k < 4; k++) begin : steps
    assign alloc_step[k] = alloc + 11'(k);
    assign part_step[k] = part_done + 10'(k);
  end

  always_comb begin
    alloc_next = '0;
    part_total = '0;
    for (int k = 0; k < 4; k++) begin
      alloc_next = alloc_next | ({11{frames_select[k]}} & alloc_step[k]);
      part_total = part_total | ({10{frames_select[k]}} & part_step[k]);
    end
  end

  assign new_stream = chunk_tag | first_pending;

  // Compare the count of the part, the frame being filled included
  assign part_near = (part_done >= NEAR_LIMIT) | (part_done == NEAR_LIMIT - 10'd1 && pointer != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_done <= 10'd0;
      alloc <= 11'd0;
      first_pending <= 1'b0;
    end else begin
      part_done <= chunk_end ? 10'd0 : part_total;
      alloc <= alloc_next;
      first_pending <= new_stream & (frames_done == 2'd0);
    end
  end

  // Register the flag at records only, so that it lags by one record whatever the cycles between them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_limit <= 1'b0;
    end else if (chunk_end) begin
      near_limit <= 1'b0;
    end else if (chunk_record) begin
      near_limit <= part_near;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_tag) begin
      start_held <= alloc[9:0];
    end
  end

  assign alloc_pointer = alloc;

  // Stage 2 registers
  logic [CHUNK-1:0] window_chunk;
  logic [5:0]       window_shift;
  logic [1:0]       window_keep;
  logic             window_end;
  logic [7:0]       pad_from;
  logic [1:0]       emit_count;
  logic             emit_new_stream;
  logic [9:0]       emit_addr;
  logic [7:0]       emit_tag;
  logic [9:0]       emit_start;
  logic [9:0]       emit_frames;
  logic             emit_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_end <= 1'b0;
      emit_count <= 2'd0;
      emit_dropped <= 1'b0;
      window_chunk <= '0;
    end else begin
      window_end <= chunk_end;
      emit_count <= frames_done;
      emit_dropped <= drop;
      window_chunk <= drop ? '0 : chunk_data;
    end
  end

  always_ff @(posedge clk) begin
    window_shift <= pointer;
    window_keep <= frames_done;
    pad_from <= drop ? 8'(pointer) : sum_whole;
    emit_new_stream <= new_stream;
    emit_addr <= alloc[9:0];
    emit_tag <= chunk_event;
    emit_start <= chunk_tag ? alloc[9:0] : start_held;
    emit_frames <= part_total;
  end

  // Stage 3: window shift and frame output

  logic [PAYLOAD-1:0] partial;
  logic [WINDOW-1:0]  window;
  logic [WINDOW-1:0]  padded;

  // Insert the chunk behind the bits already in the partial frame
  assign window = {partial, (WINDOW - PAYLOAD)'(0)} | ({window_chunk, (WINDOW - CHUNK)'(0)} >> window_shift);

  // Fill with ones after the last record. Ones that land in frames beyond the
  // last one are harmless, because those frames are not counted.
  assign padded = window_end ? window | ({WINDOW{1'b1}} >> pad_from) : window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial <= '0;
    end else if (window_end) begin
      partial <= '0;
    end else begin
      case (window_keep)
        2'd1: partial <= window[WINDOW-PAYLOAD-1 -: PAYLOAD];
        2'd2: partial <= window[PAYLOAD-1:0];
        default: partial <= window[WINDOW-1 -: PAYLOAD];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= 2'd0;
      part_valid <= 1'b0;
      record_dropped <= 1'b0;
    end else begin
      frame_count <= emit_count;
      part_valid <= window_end;
      record_dropped <= emit_dropped;
    end
  end

  always_ff @(posedge clk) begin
    frame_data[0] <= {emit_new_stream, padded[WINDOW-1 -: PAYLOAD]};
    frame_data[1] <= {1'b0, padded[WINDOW-PAYLOAD-1 -: PAYLOAD]};
    frame_data[2] <= {1'b0, padded[PAYLOAD-1:0]};
    frame_addr <= emit_addr;
    part_tag <= emit_tag;
    part_start <= emit_start;
    part_frames <= emit_frames;
  end

endmodule
