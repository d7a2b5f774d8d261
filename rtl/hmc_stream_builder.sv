// Event stream builder and read scheduler

module hmc_stream_builder #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [LANES-1:0]            entry_valid,
  input  logic [LANES-1:0][9:0]       entry_start,
  input  logic [LANES-1:0][9:0]       entry_frames,
  output logic                        entry_pop,

  output logic [LANES-1:0][3:0]       read_enable,
  output logic [LANES-1:0][3:0][7:0]  read_row,
  output logic [LANES-1:0][3:0][1:0]  read_slot,
  input  logic [LANES-1:0][3:0]       bank_full,
  input  logic [LANES-1:0][3:0]       slot_valid,
  input  logic [LANES-1:0][255:0]     slot_data,

  output logic                        release_valid,
  output logic [LANES-1:0][9:0]       release_frames,
  output logic                        event_freed,

  output logic [3:0]                  fifo_write,
  output logic [3:0][63:0]            fifo_data,
  input  logic [3:0][3:0]             fifo_read_pointer,
  output logic                        fifo_rewind,
  input  logic [3:0]                  flush_requested,
  input  logic [3:0]                  flush_waiting,
  output logic                        flush_acknowledge,

  input  logic                        word_reset,
  output logic                        event_discarded
);

  localparam int QUEUE_DEPTH = 16;

  typedef enum logic [2:0] {
    RUN,
    DRAIN,
    COUNT,
    READY,
    FLUSH,
    RELEASE
  } flush_phase_t;

  // Clamp a frame count to four, as a thermometer
  function automatic logic [3:0] span_from(input logic high_nonzero, input logic [1:0] low);
    logic [3:0] span;
    span[0] = high_nonzero | (|low);
    span[1] = high_nonzero | low[1];
    span[2] = high_nonzero | (low[1] & low[0]);
    span[3] = high_nonzero;
    return span;
  endfunction

  // Append a part's frames to the frames already in a read
  function automatic logic [3:0] extend(input logic [3:0] prior, input logic [3:0] span);
    logic [4:0] reached;
    logic [3:0] result;
    reached = {prior, 1'b1};
    result = prior;
    for (int start = 0; start < 4; start++) begin
      for (int frame = start; frame < 4; frame++) begin
        result[frame] = result[frame] | (reached[start] & ~prior[start] & span[frame - start]);
      end
    end
    return result;
  endfunction

  // Count the ones of a thermometer, modulo four
  function automatic logic [1:0] count_of(input logic [3:0] span);
    return {span[1] & ~span[3], ^span};
  endfunction

  // Check that a pointer is no more than seven frames behind another
  function automatic logic behind(input logic [3:0] pointer, input logic [3:0] ahead);
    return 4'(ahead - pointer) < 4'd8;
  endfunction

  // Hold the planned read and its event
  logic                        plan_valid;
  logic                        plan_last;
  logic [3:0]                  plan_frames;
  logic [LANES-1:0][3:0]       plan_enable;
  logic [LANES-1:0][3:0][7:0]  plan_row;
  logic [LANES-1:0][3:0][1:0]  plan_slot;
  logic [LANES-1:0][9:0]       position_left;
  logic [LANES-1:0][9:0]       position_address;
  logic [LANES-1:0][3:0]       position_span;
  logic [LANES-1:0][9:0]       event_frames;
  logic                        pending_valid;
  logic [LANES-1:0][9:0]       pending_start;
  logic [LANES-1:0][9:0]       pending_frames;
  logic [LANES-1:0][3:0]       pending_span;
  logic                        event_started;
  logic [1:0]                  stripe;
  logic [3:0][3:0]             issue_pointer;

  flush_phase_t                phase;
  logic                        running;
  logic                        requests_low;
  logic [2:0]                  drain_timer;
  logic                        flush_step;
  logic                        discard;
  logic                        issue;
  logic                        step;
  logic                        use_pending;
  logic                        consume;
  logic                        source_ready;

  // Choose where the next read comes from
  assign discard = flush_step & event_started;
  assign use_pending = ~plan_valid | plan_last | discard;
  assign step = ~plan_valid | issue | discard;
  assign consume = step & use_pending & pending_valid;
  assign source_ready = ~use_pending | pending_valid;

  // Take the prefetch heads into the pending event as it empties. Holding the
  // next event here keeps the prefetch queue's read path out of the planner.
  logic [LANES-1:0][3:0] entry_span;

  assign entry_pop = (~pending_valid | consume) & (&entry_valid);

  for (genvar lane = 0; lane < LANES; lane++) begin : clamps
    assign entry_span[lane] = span_from(|entry_frames[lane][9:2], entry_frames[lane][1:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (~pending_valid | consume) begin
      pending_valid <= &entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_pop) begin
      pending_start <= entry_start;
      pending_frames <= entry_frames;
      pending_span <= entry_span;
    end
  end

  logic [LANES-1:0][9:0]       source_left;
  logic [LANES-1:0][9:0]       source_address;
  logic [LANES-1:0][3:0]       source_span;
  logic [LANES:0][3:0]         filled;
  logic [LANES-1:0][3:0]       next_enable;
  logic [LANES-1:0][3:0][7:0]  next_row;
  logic [LANES-1:0][3:0][1:0]  next_slot;
  logic [LANES-1:0][9:0]       next_left;
  logic [LANES-1:0][9:0]       next_address;
  logic [LANES-1:0][3:0]       next_span;
  logic [LANES-1:0]            lane_done;
  logic                        next_last;

  assign filled[0] = 4'b0000;

  // Plan the next read and the position after it
  for (genvar lane = 0; lane < LANES; lane++) begin : planner
    logic [3:0] take;
    logic [1:0] first;
    logic [7:0] row;
    logic [7:0] row_next;
    logic [7:0] high;
    logic [1:0] taken;
    logic       borrow;
    logic       carry;
    logic [1:0] left_low;
    logic [1:0] address_low;
    logic       high_nonzero;
    logic       fits;
    logic [3:0] leftover;

    // Select the pending event or the current position
    assign source_left[lane] = use_pending ? pending_frames[lane] : position_left[lane];
    assign source_address[lane] = use_pending ? pending_start[lane] : position_address[lane];
    assign source_span[lane] = use_pending ? pending_span[lane] : position_span[lane];

    // Take the frames of this part that fit after the earlier parts
    assign filled[lane + 1] = extend(filled[lane], source_span[lane]);
    for (genvar offset = 0; offset < 4; offset++) begin : offsets
      assign take[offset] = source_span[lane][offset] & ~filled[lane][3 - offset];
    end

    // Map them onto banks, rows and stripe slots
    assign first = count_of(filled[lane]);
    assign row = source_address[lane][9:2];
    assign row_next = row + 8'd1;
    for (genvar bank = 0; bank < 4; bank++) begin : banks
      logic [2:0] offset;

      assign offset = 3'(bank) - {1'b0, source_address[lane][1:0]};
      assign next_enable[lane][bank] = take[offset[1:0]];
      assign next_slot[lane][bank] = first + offset[1:0];
      assign next_row[lane][bank] = offset[2] ? row_next : row;
    end

    // Step past the frames taken
    assign taken = count_of(take);
    assign high = source_left[lane][9:2];
    assign borrow = take[source_left[lane][1:0]];
    assign carry = take[~source_address[lane][1:0]];
    assign left_low = source_left[lane][1:0] - taken;
    assign address_low = source_address[lane][1:0] + taken;
    assign high_nonzero = borrow ? |high[7:1] : |high;
    assign next_left[lane] = {borrow ? high - 8'd1 : high, left_low};
    assign next_span[lane] = span_from(high_nonzero, left_low);
    assign next_address[lane] = {carry ? row_next : row, address_low};

    // Find whether the read empties this part
    assign fits = ~(|high[7:1]) & ~(high[0] & (|source_left[lane][1:0]));
    for (genvar offset = 0; offset < 4; offset++) begin : leftovers
      assign leftover[offset] = source_span[lane][offset] & filled[lane][3 - offset];
    end
    assign lane_done[lane] = fits & ~(|leftover);
  end

  assign next_last = &lane_done;

  // Load the planned read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
    end else if (step) begin
      plan_valid <= source_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (step && source_ready) begin
      plan_last <= next_last;
      plan_frames <= filled[LANES];
      plan_enable <= next_enable;
      plan_row <= next_row;
      plan_slot <= next_slot;
      position_left <= next_left;
      position_address <= next_address;
      position_span <= next_span;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      event_frames <= pending_frames;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_started <= 1'b0;
    end else if (step) begin
      event_started <= issue & ~use_pending;
    end
  end

  // Issue when every output lane has room and no bank is busy. A lane never
  // holds more than eight frames issued and not delivered, so it is full
  // exactly when its read pointer is eight behind its issue pointer. The
  // room is registered, from the next issue pointers and the current read
  // pointers, which keeps the pointer compare off the issue path. The read
  // pointer only advances between flushes, so the registered room is at most
  // one cycle late, never early.
  logic [3:0]      credit;
  logic [3:0]      credit_next;
  logic [3:0][3:0] issue_after;
  logic [3:0][3:0] issue_next;
  logic            bank_busy;

  assign bank_busy = |(plan_enable & bank_full);
  assign issue = plan_valid & running & ~word_reset & (&credit) & ~bank_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : requests
    for (genvar bank = 0; bank < 4; bank++) begin : banks
      assign read_enable[lane][bank] = issue & plan_enable[lane][bank];
      assign read_row[lane][bank] = plan_row[lane][bank];
      assign read_slot[lane][bank] = plan_slot[lane][bank] + stripe;
    end
  end

  // Advance the stripe and the issue pointers
  for (genvar out = 0; out < 4; out++) begin : pointers
    assign issue_after[out] = issue_pointer[out] + {3'b000, plan_frames[2'(out) - stripe]};
    assign issue_next[out] = flush_step ? fifo_read_pointer[out] : issue ? issue_after[out] : issue_pointer[out];
    assign credit_next[out] = fifo_read_pointer[out] != {~issue_next[out][3], issue_next[out][2:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe <= 2'd0;
    end else if (flush_step) begin
      stripe <= 2'd0;
    end else if (issue) begin
      stripe <= stripe + count_of(plan_frames);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pointer <= '0;
      credit <= 4'b0000;
    end else begin
      issue_pointer <= issue_next;
      credit <= credit_next;
    end
  end

  // Pass the frames on to the output FIFOs
  always_comb begin
    fifo_write = '0;
    fifo_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      fifo_write = fifo_write | slot_valid[lane];
      fifo_data = fifo_data | slot_data[lane];
    end
  end

  // Release an event once its last frames are in the slot registers
  logic                         retire;
  logic [2:0]                   release_stage;
  logic [2:0][LANES-1:0][9:0]   release_count;

  assign retire = (issue & plan_last) | discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_stage <= 3'b000;
    end else begin
      release_stage <= {release_stage[1:0], retire};
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      release_count[0] <= event_frames;
    end
    if (release_stage[0]) begin
      release_count[1] <= release_count[0];
    end
    if (release_stage[1]) begin
      release_count[2] <= release_count[1];
    end
  end

  assign release_valid = release_stage[2];
  assign release_frames = release_count[2];
  assign event_freed = release_stage[2];

  // Track issued events until every output lane has delivered them
  logic [QUEUE_DEPTH-1:0][3:0][3:0] done_end;
  logic [QUEUE_DEPTH-1:0][3:0]      done_seen;
  logic [QUEUE_DEPTH-1:0][3:0]      done_reached;
  logic [QUEUE_DEPTH-1:0]           done_head;
  logic [QUEUE_DEPTH-1:0]           done_tail;
  logic                             done_empty;
  logic                             head_delivered;
  logic                             done_push;
  logic                             done_pop;

  // At most nine events can be issued and not yet delivered, so the queue
  // never fills and equal pointers mean that it is empty
  assign done_empty = |(done_head & done_tail);
  assign done_push = issue & plan_last;

  // Latch delivery per entry and lane, because the 4-bit distance can wrap.
  // A fast lane can run eight frames past an event's end while a slow lane
  // still holds the event.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : done_entries
    for (genvar out = 0; out < 4; out++) begin : lanes
      assign done_reached[entry][out] = done_seen[entry][out] | behind(done_end[entry][out], fifo_read_pointer[out]);
    end

    always_ff @(posedge clk) begin
      if (done_push && done_tail[entry]) begin
        done_end[entry] <= issue_after;
        done_seen[entry] <= 4'b0000;
      end else begin
        done_seen[entry] <= done_reached[entry];
      end
    end
  end

  always_comb begin
    head_delivered = 1'b0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      head_delivered = head_delivered | (done_head[entry] & (&done_reached[entry]));
    end
  end

  assign done_pop = ~done_empty & (head_delivered | (phase == COUNT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_head <= QUEUE_DEPTH'(1);
      done_tail <= QUEUE_DEPTH'(1);
    end else begin
      if (done_push) begin
        done_tail <= {done_tail[QUEUE_DEPTH-2:0], done_tail[QUEUE_DEPTH-1]};
      end
      if (done_pop) begin
        done_head <= {done_head[QUEUE_DEPTH-2:0], done_head[QUEUE_DEPTH-1]};
      end
    end
  end

  // Flush when the word reset is seen or a FIFO read side asks, and answer
  // the read sides only once all four ask. Each read side asks after every
  // reset of its own and reads again only after the answer, so no flush is
  // taken for one that came before its latest reset. The eight drain cycles
  // cover the last read in flight and the settling of the read pointers.
  assign flush_step = phase == FLUSH;
  assign fifo_rewind = flush_step;

  // Count the lost events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_discarded <= 1'b0;
    end else begin
      event_discarded <= discard | ((phase == COUNT) & ~done_empty & ~head_delivered);
    end
  end

  // Step through the flush, starting with one after a core reset. The
  // running flag copies phase RUN, which keeps the phase decode off the
  // issue path. A read side drops its request both when it takes the
  // answer and when it refuses it because a reset came after it asked, and
  // only its wait tells the two apart. The wait falls in the edge that drops
  // the request, so the builder reads the waits one cycle after it has seen
  // every request low, when each wait has passed its synchronizer too.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests_low <= 1'b0;
    end else begin
      requests_low <= ~(|flush_requested) & ~word_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= DRAIN;
      running <= 1'b0;
      drain_timer <= 3'd7;
      flush_acknowledge <= 1'b0;
    end else begin
      case (phase)
        RUN: begin
          if (word_reset || (|flush_requested)) begin
            phase <= DRAIN;
            running <= 1'b0;
            drain_timer <= 3'd7;
          end
        end
        DRAIN: begin
          drain_timer <= drain_timer - 3'd1;
          if (drain_timer == 3'd0) begin
            phase <= COUNT;
          end
        end
        COUNT: begin
          if (done_empty) begin
            phase <= READY;
          end
        end
        READY: begin
          if (&flush_requested) begin
            phase <= FLUSH;
          end
        end
        FLUSH: begin
          phase <= RELEASE;
          flush_acknowledge <= 1'b1;
        end
        default: begin
          // Resume only once every read side has taken this answer. One that
          // still waits had a reset after it asked, and asks again once the
          // acknowledge has fallen, so drain again and wait for it.
          if (requests_low) begin
            flush_acknowledge <= 1'b0;
            if (|flush_waiting) begin
              phase <= DRAIN;
              drain_timer <= 3'd7;
            end else begin
              phase <= RUN;
              running <= 1'b1;
            end
          end
        end
      endcase
    end
  end

endmodule
