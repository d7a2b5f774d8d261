// Hit-map compressor testbench

`timescale 1ns/1ps

module hmc_tb;

  // Register map
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_EVENTS     = 12'h100;
  localparam logic [11:0] REG_CORES      = 12'h104;
  localparam logic [11:0] REG_DROPPED    = 12'h108;
  localparam logic [11:0] REG_STALLS     = 12'h10C;
  localparam logic [11:0] REG_TAG_ERRORS = 12'h110;
  localparam logic [11:0] REG_DISCARDED  = 12'h114;
  localparam logic [11:0] REG_CAP_FLAGS  = 12'h118;
  localparam logic [11:0] REG_FILL       = 12'h120;
  localparam logic [11:0] REG_FRAMES     = 12'h200;
  localparam logic [31:0] ID_VALUE       = 32'h484D4303;

  // Formats and limits
  localparam int PAYLOAD_BITS  = 63;
  localparam int CAP_NEAR      = 957;
  localparam int CAP_FRAMES    = 960;
  localparam int BUFFER_FRAMES = 1024;
  localparam int FREE_MARGIN   = 64;
  localparam int EVENT_LIMIT   = 56;
  localparam int FIFO_DEPTH    = 8;
  localparam int FLIGHT_FRAMES = 31;
  localparam int PREFETCH_DEPTH = 24;

  // Hit-map tree nodes in coding order
  localparam int NODE_LOW  [15] = '{0, 0, 0, 0, 2, 4, 4, 6, 8, 8, 8, 10, 12, 12, 14};
  localparam int NODE_SIZE [15] = '{16, 8, 4, 2, 2, 4, 2, 2, 8, 4, 2, 2, 4, 2, 2};

  // Core contents
  localparam int KIND_EMPTY  = 0;
  localparam int KIND_SPARSE = 1;
  localparam int KIND_MIXED  = 2;
  localparam int KIND_DENSE  = 3;
  localparam int KIND_FULL   = 4;
  localparam int KIND_HALF   = 5;
  localparam int KIND_WIDE   = 6;

  // Receiver behaviour
  localparam int READY_ALL     = 0;
  localparam int READY_NONE    = 1;
  localparam int READY_RANDOM  = 2;
  localparam int READY_PATTERN = 3;
  localparam int READY_BUDGET  = 4;

  // Clocks and resets
  logic core_clk   = 1'b0;
  logic word_clk   = 1'b0;
  logic hclk       = 1'b0;
  logic core_rst_n = 1'b0;
  logic word_rst_n = 1'b0;
  logic hresetn    = 1'b0;

  // Matrix bus
  logic         mx_valid  = 1'b0;
  logic         mx_ready;
  logic [63:0]  mx_hitmap = '0;
  logic [255:0] mx_tot    = '0;
  logic [13:0]  mx_addr   = '0;
  logic [7:0]   mx_tag    = '0;
  logic         mx_first  = 1'b0;
  logic         mx_last   = 1'b0;

  // Output lanes
  logic [3:0]   ol_valid;
  logic [3:0]   ol_ready = 4'b0000;
  logic [255:0] ol_data;

  // AHB-Lite
  logic         hsel   = 1'b0;
  logic [11:0]  haddr  = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize  = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         hready_forced = 1'b0;
  logic [15:0]  scan_out;
  logic         test_mode = 1'b0;

  // A forced low hready stands for another slave's wait state
  assign hready = hready_forced ? 1'b0 : hreadyout;

  hmc dut (
    .core_clk   (core_clk),
    .word_clk   (word_clk),
    .hclk       (hclk),
    .core_rst_n (core_rst_n),
    .word_rst_n (word_rst_n),
    .hresetn    (hresetn),
    .mx_valid   (mx_valid),
    .mx_ready   (mx_ready),
    .mx_hitmap  (mx_hitmap),
    .mx_tot     (mx_tot),
    .mx_addr    (mx_addr),
    .mx_tag     (mx_tag),
    .mx_first   (mx_first),
    .mx_last    (mx_last),
    .ol_valid   (ol_valid),
    .ol_ready   (ol_ready),
    .ol_data    (ol_data),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // Clock generation
  real core_half_ns = 0.45045;

  always #(core_half_ns) core_clk = ~core_clk;
  real word_half_ns = 1.25;
  realtime watchdog_start = 0.0;
  always #(word_half_ns) word_clk = ~word_clk;
  always #2.0 hclk = ~hclk;

  // Reporting
  int errors = 0;
  int error_limit = 20;

  function automatic void note(string text);
    $display("%10.3f ns  %s", $realtime, text);
  endfunction

  function automatic void stop_run();
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("%10.3f ns  ERROR %s", $realtime, text);
    if (errors >= error_limit) begin
      stop_run();
    end
  endfunction

  // Reference: record coding

  typedef struct packed {
    logic [63:0]  hitmap;
    logic [255:0] tot;
    logic [13:0]  addr;
    logic [7:0]   tag;
    logic         first;
    logic         last;
  } core_t;

  // Lane, address, quarter, hits and ToT of a record kept in a part
  typedef struct packed {
    logic [1:0]  lane;
    logic [13:0] addr;
    logic [1:0]  quarter;
    logic [15:0] hits;
    logic [63:0] tot;
  } kept_t;

  function automatic bit any_hit(logic [15:0] hits, int low, int size);
    logic [15:0] mask;
    mask = ((16'h0001 << size) - 16'h0001) << low;
    return (hits & mask) != 16'h0000;
  endfunction

  function automatic int encode_quarter(input logic [13:0] addr, input logic [1:0] quarter,
                                        input logic [15:0] hits, input logic [63:0] tot,
                                        output logic [109:0] record);
    int length;
    int half;
    bit left;
    bit right;
    record = '0;
    length = 0;
    for (int b = 13; b >= 0; b--) begin
      record[109 - length] = addr[b];
      length++;
    end
    for (int b = 1; b >= 0; b--) begin
      record[109 - length] = quarter[b];
      length++;
    end

    // Tree, depth first, left child first
    for (int n = 0; n < 15; n++) begin
      if (any_hit(hits, NODE_LOW[n], NODE_SIZE[n])) begin
        half = NODE_SIZE[n] / 2;
        left = any_hit(hits, NODE_LOW[n], half);
        right = any_hit(hits, NODE_LOW[n] + half, half);
        if (left) begin
          record[109 - length] = 1'b1;
          length++;
          record[109 - length] = right;
          length++;
        end else begin
          record[109 - length] = 1'b0;
          length++;
        end
      end
    end

    // ToT of the hit pixels
    for (int i = 0; i < 16; i++) begin
      if (hits[i]) begin
        for (int b = 3; b >= 0; b--) begin
          record[109 - length] = tot[4 * i + b];
          length++;
        end
      end
    end
    return length;
  endfunction

  // Reference: one lane's part

  // The part cap counts frames either as started frames or as completed
  // frames plus one. Both readings are built so that a part that ends
  // exactly on a frame boundary near the cap is accepted either way.
  class part_builder;
    bit        plus_one;
    bit [62:0] payload;
    int        fill;
    int        bits;
    bit        started;
    bit [63:0] frames[$];
    int        count_now;
    int        count_before;
    bit        dropping;
    int        dropped;

    function new(bit count_plus_one);
      plus_one = count_plus_one;
      clear();
    endfunction

    function void clear();
      payload = '0;
      fill = 0;
      bits = 0;
      started = 1'b0;
      frames.delete();
      count_now = 0;
      count_before = 0;
      dropping = 1'b0;
      dropped = 0;
    endfunction

    function void put_bit(bit value);
      payload[62 - fill] = value;
      fill++;
      bits++;
      if (fill == PAYLOAD_BITS) begin
        frames.push_back({frames.size() == 0, payload});
        payload = '0;
        fill = 0;
      end
    endfunction

    function int frame_count();
      if (plus_one) begin
        return bits / PAYLOAD_BITS + 1;
      end
      return (bits + PAYLOAD_BITS - 1) / PAYLOAD_BITS;
    endfunction

    function void put_tag(logic [7:0] tag);
      for (int b = 7; b >= 0; b--) begin
        put_bit(tag[b]);
      end
      started = 1'b1;
    endfunction

    // Record k+1 is dropped once the count after record k-1 reached the
    // near-cap value, and every later record of the part with it
    function bit add_record(logic [7:0] tag, logic [109:0] record, int length);
      int previous;
      previous = count_before;
      count_before = count_now;
      if (dropping || (started && previous >= CAP_NEAR)) begin
        dropping = 1'b1;
        dropped++;
        return 1'b1;
      end
      if (!started) begin
        put_tag(tag);
      end
      for (int b = 0; b < length; b++) begin
        put_bit(record[109 - b]);
      end
      count_now = frame_count();
      return 1'b0;
    endfunction

    function void close(logic [7:0] tag);
      if (!started) begin
        put_tag(tag);
      end
      while (fill != 0) begin
        put_bit(1'b1);
      end
    endfunction
  endclass

  // One event as it must leave: the four parts as one stream
  class ref_event;
    bit [63:0] frames[$];
    bit [63:0] alt[$];
    bit        has_alt;
    int        lane_frames[4];
    logic [7:0] tag;
    int        number;
    int        dropped_main;
    int        dropped_alt;
    kept_t     kept[$];
    realtime   closed_at;
  endclass

  // Reference: intake and dispatch

  part_builder lane_main[4];
  part_builder lane_alt[4];
  ref_event    open_event;
  ref_event    expq[$];

  bit         discarding = 1'b1;
  bit         in_event = 1'b0;
  logic [7:0] event_tag = '0;
  logic [7:0] last_tag = '0;
  bit         have_last_tag = 1'b0;
  logic [1:0] lane_pointer = '0;
  int         event_number = 0;
  longint     lane_alloc_total[4];
  longint     stream_frames_made = 0;
  int         decode_failures = 0;

  // Counts as the registers must show them, since reset or clear
  int         cnt_events = 0;
  int         cnt_cores = 0;
  int         cnt_dropped = 0;
  int         cnt_stalls = 0;
  int         cnt_tag_errors = 0;
  int         cnt_discarded = 0;
  logic [3:0] cnt_cap_flags = '0;
  int         cnt_frames[4];
  int         stalls_slack = 0;
  bit         frames_known = 1'b1;
  int         cores_discarded = 0;

  function automatic void model_core_reset();
    discarding = 1'b1;
    in_event = 1'b0;
    have_last_tag = 1'b0;
    lane_pointer = '0;
    open_event = null;
    for (int lane = 0; lane < 4; lane++) begin
      lane_main[lane].clear();
      lane_alt[lane].clear();
    end
    cnt_events = 0;
    cnt_cores = 0;
    cnt_dropped = 0;
    cnt_stalls = 0;
    cnt_tag_errors = 0;
    cnt_discarded = 0;
    cnt_cap_flags = '0;
    stalls_slack = 0;
    frames_known = 1'b0;
  endfunction

  function automatic bit same_frames(ref_event ev);
    if (ev.frames.size() != ev.alt.size()) begin
      return 1'b0;
    end
    foreach (ev.frames[i]) begin
      if (ev.frames[i] != ev.alt[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void model_close_event();
    ref_event ev;
    string problem;
    ev = open_event;
    for (int lane = 0; lane < 4; lane++) begin
      lane_main[lane].close(event_tag);
      lane_alt[lane].close(event_tag);
      ev.lane_frames[lane] = lane_main[lane].frames.size();
      if (ev.lane_frames[lane] > CAP_FRAMES) begin
        fail($sformatf("reference part of event %0d lane %0d has %0d frames", ev.number, lane, ev.lane_frames[lane]));
      end
      lane_alloc_total[lane] += lane_main[lane].frames.size();
      foreach (lane_main[lane].frames[i]) begin
        ev.frames.push_back(lane_main[lane].frames[i]);
      end
      foreach (lane_alt[lane].frames[i]) begin
        ev.alt.push_back(lane_alt[lane].frames[i]);
      end
      lane_main[lane].clear();
      lane_alt[lane].clear();
    end
    ev.has_alt = !same_frames(ev);
    if (!ev.has_alt) begin
      ev.alt.delete();
    end
    stream_frames_made += ev.frames.size();
    cnt_events++;
    cnt_dropped += ev.dropped_main;

    // Decode the reference back to records
    for (int lane = 0; lane < 4; lane++) begin
      problem = decode_check(ev, lane);
      if (problem != "") begin
        decode_failures++;
        fail($sformatf("reference event %0d lane %0d does not decode: %s", ev.number, lane, problem));
      end
    end
    ev.kept.delete();
    ev.closed_at = $realtime;
    expq.push_back(ev);
    open_event = null;
    in_event = 1'b0;
  endfunction

  function automatic void model_accept(core_t c);
    logic [109:0] record;
    logic [15:0] hits;
    int length;
    int lane;
    int taken;
    kept_t kept;

    // Discard after a core reset until a first core
    if (discarding) begin
      if (!c.first) begin
        cores_discarded++;
        return;
      end
      discarding = 1'b0;
    end
    cnt_cores++;

    // Event start and tag check
    if (!in_event) begin
      if (have_last_tag && c.tag != last_tag + 8'd1) begin
        cnt_tag_errors++;
      end
      last_tag = c.tag;
      have_last_tag = 1'b1;
      event_tag = c.tag;
      in_event = 1'b1;
      open_event = new();
      open_event.tag = c.tag;
      open_event.number = event_number;
      event_number++;
    end

    // Dispatch non-empty quarters round robin
    taken = 0;
    for (int q = 0; q < 4; q++) begin
      hits = c.hitmap[16 * q +: 16];
      if (hits != 16'h0000) begin
        lane = (lane_pointer + taken) % 4;
        taken++;
        length = encode_quarter(c.addr, q[1:0], hits, c.tot[64 * q +: 64], record);
        if (lane_main[lane].add_record(event_tag, record, length)) begin
          open_event.dropped_main++;
          cnt_cap_flags[lane] = 1'b1;
        end else begin
          kept.lane = lane[1:0];
          kept.addr = c.addr;
          kept.quarter = q[1:0];
          kept.hits = hits;
          kept.tot = c.tot[64 * q +: 64];
          open_event.kept.push_back(kept);
        end
        if (lane_alt[lane].add_record(event_tag, record, length)) begin
          open_event.dropped_alt++;
        end
      end
    end
    lane_pointer = lane_pointer + taken[1:0];

    if (c.last) begin
      model_close_event();
    end
  endfunction

  // Reference check: decode a part back to records

  function automatic bit part_bit(ref_event ev, int start, int position);
    return ev.frames[start + position / PAYLOAD_BITS][62 - position % PAYLOAD_BITS];
  endfunction

  function automatic logic [15:0] part_field(ref_event ev, int start, inout int position, input int width);
    logic [15:0] value;
    value = '0;
    for (int b = 0; b < width; b++) begin
      value = {value[14:0], part_bit(ev, start, position)};
      position++;
    end
    return value;
  endfunction

  function automatic string decode_check(ref_event ev, int lane);
    int start;
    int count;
    int total;
    int position;
    int next;
    bit only_ones;
    bit node_hit[15];
    bit left;
    bit right;
    logic [7:0] tag;
    logic [13:0] addr;
    logic [1:0] quarter;
    logic [15:0] hits;
    logic [63:0] tot;
    logic [63:0] tot_mask;
    kept_t want[$];

    start = 0;
    for (int l = 0; l < lane; l++) begin
      start += ev.lane_frames[l];
    end
    count = ev.lane_frames[lane];
    total = count * PAYLOAD_BITS;
    foreach (ev.kept[i]) begin
      if (ev.kept[i].lane == lane[1:0]) begin
        want.push_back(ev.kept[i]);
      end
    end

    // New-stream bits
    for (int f = 0; f < count; f++) begin
      if (ev.frames[start + f][63] != (f == 0)) begin
        return $sformatf("new-stream bit of frame %0d", f);
      end
    end

    position = 0;
    tag = part_field(ev, start, position, 8);
    if (tag != ev.tag) begin
      return $sformatf("tag %02x", tag);
    end

    next = 0;
    while (position < total) begin
      // Padding: only ones after a record boundary in the last frame
      if (position >= total - PAYLOAD_BITS) begin
        only_ones = 1'b1;
        for (int p = position; p < total; p++) begin
          if (!part_bit(ev, start, p)) begin
            only_ones = 1'b0;
          end
        end
        if (only_ones) begin
          break;
        end
      end
      if (total - position < 24) begin
        return "record cut by the end of the part";
      end
      addr = part_field(ev, start, position, 14);
      quarter = part_field(ev, start, position, 2);

      // Tree
      hits = '0;
      for (int n = 0; n < 15; n++) begin
        node_hit[n] = (n == 0);
      end
      for (int n = 0; n < 15; n++) begin
        if (node_hit[n]) begin
          if (part_field(ev, start, position, 1) == 16'd1) begin
            left = 1'b1;
            right = part_field(ev, start, position, 1) == 16'd1;
          end else begin
            left = 1'b0;
            right = 1'b1;
          end
          if (NODE_SIZE[n] == 2) begin
            hits[NODE_LOW[n]] = left;
            hits[NODE_LOW[n] + 1] = right;
          end else begin
            node_hit[n + 1] = left;
            node_hit[n + NODE_SIZE[n] / 2] = right;
          end
        end
      end

      // ToT
      tot = '0;
      tot_mask = '0;
      for (int i = 0; i < 16; i++) begin
        if (hits[i]) begin
          tot[4 * i +: 4] = part_field(ev, start, position, 4);
          tot_mask[4 * i +: 4] = 4'hF;
        end
      end
      if (position > total) begin
        return "record runs past the part";
      end
      if (next >= want.size()) begin
        return $sformatf("extra record at bit %0d", position);
      end
      if (addr != want[next].addr || quarter != want[next].quarter || hits != want[next].hits
          || tot != (want[next].tot & tot_mask)) begin
        return $sformatf("record %0d differs", next);
      end
      next++;
    end
    if (next != want.size()) begin
      return $sformatf("%0d records decoded, %0d dispatched", next, want.size());
    end
    return "";
  endfunction

  // Receivers and matrix that share the block's resets
  bit         shared_resets = 1'b0;
  bit         ready_reported = 1'b0;
  bit         valid_reported = 1'b0;
  realtime    core_fall_time = 0.0;
  realtime    word_fall_time = 0.0;
  realtime    core_edge_time = 0.0;
  realtime    word_edge_time = 0.0;

  // Matrix side

  core_t      offer_q[$];
  core_t      current_core;
  bit         current_valid = 1'b0;
  bit         hold_offers = 1'b1;
  bit         withdraw = 1'b0;
  int         gap_percent = 0;
  int         gap_saved = 0;
  bit         armed = 1'b0;
  logic       seen_ready = 1'b0;
  longint     core_cycle = 0;
  int         core_reset_edges = 0;
  longint     cores_taken = 0;
  logic [7:0] next_tag = 8'h00;

  // Release watch after a core reset
  bit         ready_watch = 1'b0;
  int         ready_watch_edges = 0;
  int         ready_earliest = 3;
  int         ready_latest = 8;
  int         release_edges = 3;

  // Intake figure
  bit         intake_measure = 1'b0;
  bit         intake_started = 1'b0;
  bit         intake_done = 1'b0;
  longint     intake_first = 0;
  longint     intake_end = 0;
  longint     intake_accepted = 0;

  function automatic void present_core();
    if (current_valid && core_rst_n) begin
      mx_valid = 1'b1;
      mx_hitmap = current_core.hitmap;
      mx_tot = current_core.tot;
      mx_addr = current_core.addr;
      mx_tag = current_core.tag;
      mx_first = current_core.first;
      mx_last = current_core.last;
    end else begin
      mx_valid = 1'b0;
      mx_hitmap = {$urandom, $urandom};
      mx_addr = $urandom;
      mx_tag = $urandom;
      mx_first = $urandom;
      mx_last = $urandom;
    end
  endfunction

  // Drive the matrix between edges
  always @(negedge core_clk) begin
    seen_ready = mx_ready;
    if (armed) begin
      if ($isunknown(mx_ready)) begin
        fail("mx_ready is unknown");
      end
      if (core_reset_edges >= 2 && mx_ready !== 1'b0) begin
        fail("mx_ready high during core reset");
      end
    end
    if (withdraw && current_valid) begin
      offer_q.push_front(current_core);
      current_valid = 1'b0;
    end
    if (core_rst_n && !current_valid && !hold_offers && !withdraw && offer_q.size() > 0) begin
      if ($urandom_range(99) >= gap_percent) begin
        current_core = offer_q.pop_front();
        current_valid = 1'b1;
      end
    end
    present_core();
  end

  // Check that mx_ready ignores mx_valid within the cycle
  always @(negedge core_clk) begin
    #0.05;
    if (armed && core_rst_n && mx_ready !== seen_ready) begin
      fail("mx_ready changed after mx_valid changed in the same cycle");
    end
  end

  // Reset the matrix with the core domain. A shared matrix keeps its
  // offer up to the next edge. Either matrix forgets the mx_ready it
  // sampled, since mx_ready falls with the reset port, so that a pulse
  // between two edges takes nothing and the release watch starts from low.
  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    seen_ready = 1'b0;
    if (!shared_resets) begin
      mx_valid = 1'b0;
    end
  end

  // Check mx_ready at edges where the core domain is in reset
  always @(posedge core_clk) begin
    core_edge_time = $realtime;
    if (core_rst_n) begin
      ready_reported = 1'b0;
    end else if (armed && shared_resets && mx_ready !== 1'b0 && !ready_reported) begin
      fail($sformatf("mx_ready %b at a core_clk edge %0.3f ns after core_rst_n fell", mx_ready,
                     $realtime - core_fall_time));
      ready_reported = 1'b1;
    end
  end

  // Take cores at the edge
  always @(posedge core_clk) begin
    core_cycle++;
    if (core_rst_n) begin
      core_reset_edges = 0;
    end else begin
      core_reset_edges++;
    end
    if (armed && core_rst_n) begin
      if (ready_watch) begin
        ready_watch_edges++;
        if (seen_ready) begin
          if (ready_watch_edges < ready_earliest) begin
            fail($sformatf("mx_ready high %0d edges after core_rst_n rose", ready_watch_edges));
          end else begin
            note($sformatf("core reset: mx_ready rose at edge %0d after release", ready_watch_edges));
          end
          ready_watch = 1'b0;
        end else if (ready_watch_edges > ready_latest) begin
          fail($sformatf("mx_ready still low %0d edges after core reset", ready_latest));
          ready_watch = 1'b0;
        end
      end

      if (intake_measure && !intake_done) begin
        if (!intake_started && mx_valid) begin
          intake_started = 1'b1;
          intake_first = core_cycle;
        end
        if (intake_started) begin
          if (!seen_ready) begin
            intake_done = 1'b1;
            intake_end = core_cycle;
          end else if (mx_valid) begin
            intake_accepted++;
          end
        end
      end

      if (mx_valid && seen_ready) begin
        model_accept(current_core);
        current_valid = 1'b0;
        cores_taken++;
      end
      if (mx_valid && !seen_ready) begin
        cnt_stalls++;
        if (release_edges < 3) begin
          stalls_slack++;
        end
      end
      if (release_edges < 3) begin
        release_edges++;
      end
    end
  end

  // Output side

  int           ready_mode = READY_ALL;
  int           ready_percent = 100;
  int           lane_pattern[4];
  int           lane_budget[4];
  logic [3:0]   seen_valid = '0;
  logic [255:0] seen_data = '0;
  logic [3:0]   check_stalled = '0;
  logic [255:0] check_data = '0;
  bit           reset_flag = 1'b0;
  longint       word_cycle = 0;
  int           word_reset_edges = 0;
  int           core_reset_word_edges = 0;

  // Stream reassembly
  bit [63:0]    rx_q[4][$];
  int           stream_lane = 0;
  longint       stream_index = 0;
  int           event_position = 0;
  bit           match_main = 1'b0;
  bit           match_alt = 1'b0;
  bit           resync = 1'b0;
  bit           lost = 1'b0;
  longint       frames_moved = 0;
  longint       frames_checked = 0;
  bit           capture = 1'b0;
  bit [63:0]    capture_q[4][$];
  longint       events_checked = 0;
  longint       next_report = 500;
  bit           event_delivered[int];

  // Drain figure
  bit           drain_measure = 1'b0;
  bit           drain_started = 1'b0;
  longint       drain_first = 0;
  longint       drain_last = 0;
  longint       drain_frames_before = 0;
  longint       drain_frames_at_last = 0;

  // Ready pattern p: length 1 to 4, every non-zero bit pattern
  function automatic bit pattern_bit(int pattern, longint cycle);
    int length;
    int bits;
    if (pattern < 1) begin
      length = 1;
      bits = 1;
    end else if (pattern < 4) begin
      length = 2;
      bits = pattern;
    end else if (pattern < 11) begin
      length = 3;
      bits = pattern - 3;
    end else begin
      length = 4;
      bits = pattern - 10;
    end
    return bits[cycle % length];
  endfunction

  function automatic bit lane_ready(int lane);
    case (ready_mode)
      READY_ALL: return 1'b1;
      READY_NONE: return 1'b0;
      READY_RANDOM: return $urandom_range(99) < ready_percent;
      READY_BUDGET: return lane_budget[lane] > 0;
      default: return pattern_bit(lane_pattern[lane], word_cycle + lane);
    endcase
  endfunction

  // Sample the lanes and drive the receivers between edges
  always @(negedge word_clk) begin
    seen_valid = ol_valid;
    seen_data = ol_data;
    if (armed) begin
      if ($isunknown(ol_valid)) begin
        fail("ol_valid is unknown");
      end

      // Skip the hold check after a reset fall, since ol_valid drops with it
      for (int i = 0; i < 4; i++) begin
        if (check_stalled[i] && !reset_flag && core_rst_n && word_rst_n
            && (seen_valid[i] !== 1'b1 || seen_data[64 * i +: 64] !== check_data[64 * i +: 64])) begin
          fail($sformatf("lane %0d changed while stalled", i));
        end
      end
      if ((word_reset_edges >= 2 || core_reset_word_edges >= 2) && seen_valid !== 4'b0000) begin
        fail($sformatf("ol_valid %b during reset", seen_valid));
      end
    end
    for (int i = 0; i < 4; i++) begin
      ol_ready[i] = (word_rst_n || shared_resets) && lane_ready(i);
    end
  end

  // Reset the serializers with the word domain. Shared receivers leave
  // ol_ready as it was and take no frame while either reset is low.
  always @(negedge word_rst_n) begin
    word_fall_time = $realtime;
    if (shared_resets) begin
      seen_valid = 4'b0000;
    end else begin
      ol_ready = 4'b0000;
    end
    reset_flag = 1'b1;
  end

  always @(negedge core_rst_n) begin
    if (shared_resets) begin
      seen_valid = 4'b0000;
    end
    reset_flag = 1'b1;
  end

  // Check ol_valid at edges where either reset port is low
  always @(posedge word_clk) begin
    word_edge_time = $realtime;
    if (word_rst_n && core_rst_n) begin
      valid_reported = 1'b0;
    end else if (armed && shared_resets && ol_valid !== 4'b0000 && !valid_reported) begin
      if (!word_rst_n) begin
        fail($sformatf("ol_valid %b at a word_clk edge %0.3f ns after word_rst_n fell", ol_valid,
                       $realtime - word_fall_time));
      end else begin
        fail($sformatf("ol_valid %b at a word_clk edge %0.3f ns after core_rst_n fell", ol_valid,
                       $realtime - core_fall_time));
      end
      valid_reported = 1'b1;
    end
  end

  // Take frames at the edge
  always @(posedge word_clk) begin
    logic [3:0] moved;
    word_cycle++;
    word_reset_edges = word_rst_n ? 0 : word_reset_edges + 1;
    core_reset_word_edges = core_rst_n ? 0 : core_reset_word_edges + 1;
    moved = '0;
    if (armed && word_rst_n && (core_rst_n || !shared_resets)) begin
      moved = seen_valid & ol_ready;
      for (int i = 0; i < 4; i++) begin
        if (moved[i]) begin
          if (capture) begin
            capture_q[i].push_back(seen_data[64 * i +: 64]);
          end else begin
            rx_q[i].push_back(seen_data[64 * i +: 64]);
          end
          if (ready_mode == READY_BUDGET) begin
            lane_budget[i]--;
          end
          cnt_frames[i]++;
          frames_moved++;
        end
      end
      assemble();

      if (drain_measure && seen_valid == 4'b1111) begin
        if (!drain_started) begin
          drain_started = 1'b1;
          drain_first = word_cycle;
          drain_frames_before = frames_moved - $countones(moved);
        end
        drain_last = word_cycle;
        drain_frames_at_last = frames_moved;
      end
    end
    check_stalled = (armed && !reset_flag && core_rst_n && word_rst_n) ? (seen_valid & ~ol_ready) : 4'b0000;
    check_data = seen_data;
    reset_flag = 1'b0;
  end

  function automatic void assemble();
    while (rx_q[stream_lane].size() > 0) begin
      take_frame(rx_q[stream_lane].pop_front(), stream_lane);
      stream_lane = (stream_lane + 1) % 4;
    end
  endfunction

  function automatic string frame_place(ref_event ev, int position);
    int lane;
    int offset;
    lane = 0;
    offset = position;
    while (lane < 3 && offset >= ev.lane_frames[lane]) begin
      offset -= ev.lane_frames[lane];
      lane++;
    end
    return $sformatf("event %0d tag %02x, part %0d frame %0d of %0d", ev.number, ev.tag, lane, offset,
                     ev.lane_frames[lane]);
  endfunction

  // Index of the first expected event that starts with this frame
  function automatic int find_event_start(bit [63:0] frame);
    foreach (expq[j]) begin
      if (expq[j].frames[0] == frame || (expq[j].has_alt && expq[j].alt[0] == frame)) begin
        return j;
      end
    end
    return -1;
  endfunction

  function automatic void take_frame(bit [63:0] frame, int lane);
    ref_event ev;
    int skip;
    bit ok_main;
    bit ok_alt;

    // Start of an event after a reset or an error
    if (event_position == 0 && (resync || lost)) begin
      if (!frame[63]) begin
        if (resync) begin
          fail($sformatf("lane %0d: first frame after word reset %016x does not start a part", lane, frame));
          resync = 1'b0;
          lost = 1'b1;
        end
        stream_index++;
        return;
      end
      skip = find_event_start(frame);
      if (skip < 0) begin
        if (resync) begin
          fail($sformatf("lane %0d: frame %016x after word reset starts no expected event", lane, frame));
          resync = 1'b0;
          lost = 1'b1;
        end
        stream_index++;
        return;
      end
      if (resync) begin
        // An event that reached the port after the reset fell had issued
        // nothing when it fell, so the block must send it whole
        for (int j = 0; j < skip; j++) begin
          if (expq[j].closed_at > word_fall_time) begin
            fail($sformatf("event %0d tag %02x, complete at the port %0.3f ns after word_rst_n fell, is missing",
                           expq[j].number, expq[j].tag, expq[j].closed_at - word_fall_time));
          end
        end
        if (skip > 0) begin
          note($sformatf("word reset: output resumes at event %0d tag %02x, %0d events missing",
                         expq[skip].number, expq[skip].tag, skip));
        end else begin
          note($sformatf("word reset: output resumes at event %0d tag %02x, none missing",
                         expq[0].number, expq[0].tag));
        end
        cnt_discarded += skip;
      end
      for (int j = 0; j < skip; j++) begin
        void'(expq.pop_front());
      end
      resync = 1'b0;
      lost = 1'b0;
    end

    if (event_position == 0) begin
      if (expq.size() == 0) begin
        fail($sformatf("lane %0d: frame %016x with no event expected", lane, frame));
        lost = 1'b1;
        stream_index++;
        return;
      end
      match_main = 1'b1;
      match_alt = expq[0].has_alt;
    end
    ev = expq[0];

    ok_main = match_main && event_position < ev.frames.size() && ev.frames[event_position] == frame;
    ok_alt = match_alt && event_position < ev.alt.size() && ev.alt[event_position] == frame;
    if (!ok_main && !ok_alt) begin
      fail($sformatf("lane %0d stream frame %0d: %s: expected %016x, got %016x", lane, stream_index,
                     frame_place(ev, event_position), ev.frames[event_position], frame));
      void'(expq.pop_front());
      event_position = 0;
      lost = 1'b1;
      stream_index++;
      return;
    end
    match_main = ok_main;
    match_alt = ok_alt;
    event_position++;
    stream_index++;
    frames_checked++;

    // Event complete
    if ((match_main && event_position == ev.frames.size()) || (match_alt && event_position == ev.alt.size())) begin
      if (!(match_main && event_position == ev.frames.size())) begin
        cnt_dropped += ev.dropped_alt - ev.dropped_main;
        note($sformatf("event %0d: part cap taken with completed frames plus one as the count", ev.number));
      end
      event_delivered[ev.number] = 1'b1;
      void'(expq.pop_front());
      event_position = 0;
      events_checked++;
      if (events_checked >= next_report) begin
        note($sformatf("stream check: %0d events, %0d frames as expected", events_checked, frames_checked));
        next_report = events_checked + 500;
      end
    end
  endfunction

  // Output is cut. Frames queued behind a gap were delivered out of
  // stream order, so every event they touch is incomplete and missing.
  function automatic void collector_word_reset();
    int last_delivered;
    int position;
    int cut;
    int first;
    assemble();
    last_delivered = -1;
    for (int i = 0; i < 4; i++) begin
      if (rx_q[i].size() > 0) begin
        first = (i - stream_lane + 4) % 4;
        if (first + 4 * (rx_q[i].size() - 1) > last_delivered) begin
          last_delivered = first + 4 * (rx_q[i].size() - 1);
        end
      end
    end
    cut = 0;
    if (!lost && (event_position > 0 || last_delivered >= 0)) begin
      position = -event_position;
      foreach (expq[j]) begin
        if (position > last_delivered && !(j == 0 && event_position > 0)) begin
          break;
        end
        cut = j + 1;
        position += expq[j].frames.size();
      end
    end
    if (cut > 0) begin
      note($sformatf("word reset: %0d partly delivered events cut, from event %0d", cut, expq[0].number));
    end
    for (int j = 0; j < cut; j++) begin
      void'(expq.pop_front());
    end

    // Count nothing while the core domain is in reset, since it loses
    // these events with every other and its counters read zero after it
    if (core_rst_n) begin
      cnt_discarded += cut;
    end
    event_position = 0;
    stream_lane = 0;
    for (int i = 0; i < 4; i++) begin
      rx_q[i].delete();
      cnt_frames[i] = 0;
    end
    frames_known = 1'b1;
    resync = 1'b1;
    lost = 1'b0;
  endfunction

  // Drop everything buffered at a core reset
  function automatic void collector_core_reset();
    assemble();
    if (expq.size() > 0 || event_position > 0) begin
      note($sformatf("core reset: %0d buffered events lost", expq.size()));
    end
    expq.delete();
    event_position = 0;
    stream_lane = 0;
    for (int i = 0; i < 4; i++) begin
      rx_q[i].delete();
    end
    resync = 1'b0;
    lost = 1'b0;
  endfunction

  // AHB-Lite master

  // Slave outputs between edges
  always @(negedge hclk) begin
    if (armed && hresetn) begin
      if (hresp !== 1'b0) begin
        fail("hresp is not OKAY");
      end
      if ($isunknown(hreadyout)) begin
        fail("hreadyout is unknown");
      end
    end
  end

  logic [11:0] op_addr  [16];
  bit          op_write [16];
  logic [31:0] op_wdata [16];
  logic [2:0]  op_size  [16];
  logic [31:0] op_rdata [16];
  int          op_waits [16];
  int          op_count = 0;

  function automatic void op_clear();
    op_count = 0;
  endfunction

  function automatic void op_add(bit write, logic [11:0] addr, logic [31:0] data, logic [2:0] size);
    op_write[op_count] = write;
    op_addr[op_count] = addr;
    op_wdata[op_count] = data;
    op_size[op_count] = size;
    op_rdata[op_count] = '0;
    op_waits[op_count] = 0;
    op_count++;
  endfunction

  // Run the queued transfers back to back, address phases pipelined
  task automatic ahb_run(input bit now);
    int issued;
    int done;
    int data_op;
    logic ready_now;
    logic [31:0] rdata_now;
    issued = 0;
    done = 0;
    data_op = -1;
    if (!now) begin
      @(negedge hclk);
    end
    forever begin
      if (issued < op_count) begin
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = op_write[issued];
        haddr = op_addr[issued];
        hsize = op_size[issued];
      end else begin
        hsel = $urandom;
        htrans = 2'b00;
        hwrite = $urandom;
        haddr = $urandom;
        hsize = 3'd2;
      end
      if (data_op >= 0 && op_write[data_op]) begin
        hwdata = op_wdata[data_op];
      end else begin
        hwdata = $urandom;
      end
      #0.001;
      ready_now = hreadyout;
      rdata_now = hrdata;
      @(posedge hclk);
      if (ready_now === 1'b1) begin
        if (data_op >= 0) begin
          op_rdata[data_op] = rdata_now;
          done++;
        end
        if (issued < op_count) begin
          data_op = issued;
          issued++;
        end else begin
          data_op = -1;
        end
      end else if (data_op >= 0) begin
        op_waits[data_op]++;
        if (op_waits[data_op] > 40) begin
          fail($sformatf("AHB transfer to %03x never completes", op_addr[data_op]));
          stop_run();
        end
      end else begin
        fail("hreadyout low outside a transfer");
      end
      if (done == op_count) begin
        break;
      end
      @(negedge hclk);
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value, output int waits);
    op_clear();
    op_add(1'b0, addr, '0, 3'd2);
    ahb_run(1'b0);
    value = op_rdata[0];
    waits = op_waits[0];
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value, output int waits);
    op_clear();
    op_add(1'b1, addr, value, 3'd2);
    ahb_run(1'b0);
    waits = op_waits[0];
  endtask

  task automatic expect_read(input string name, input logic [11:0] addr, input logic [31:0] want,
                             input bit zero_wait);
    logic [31:0] value;
    int waits;
    reg_read(addr, value, waits);
    if (value !== want) begin
      fail($sformatf("%s read %08x, expected %08x", name, value, want));
    end else if (zero_wait && waits != 0) begin
      fail($sformatf("%s read with %0d wait states, expected none", name, waits));
    end else begin
      note($sformatf("%s = %0d (%0d wait states)", name, value, waits));
    end
  endtask

  // Counter value as the bench counted it
  function automatic bit expected_counter(logic [11:0] addr, output logic [31:0] value);
    value = '0;
    case (addr)
      REG_EVENTS: value = cnt_events;
      REG_CORES: value = cnt_cores;
      REG_DROPPED: value = cnt_dropped;
      REG_STALLS: value = cnt_stalls;
      REG_TAG_ERRORS: value = cnt_tag_errors;
      REG_DISCARDED: value = cnt_discarded;
      REG_CAP_FLAGS: value = {28'h0, cnt_cap_flags};
      default: begin
        if (addr >= REG_FRAMES && addr < REG_FRAMES + 16) begin
          // Shared receivers take nothing during a core reset, and the
          // frame counters keep their counts through it
          value = cnt_frames[(addr - REG_FRAMES) / 4];
          return frames_known || shared_resets;
        end
        if (addr >= REG_FILL && addr < REG_FILL + 16) begin
          value = lane_main[(addr - REG_FILL) / 4].frames.size();
        end
      end
    endcase
    return 1'b1;
  endfunction

  function automatic string counter_name(logic [11:0] addr);
    case (addr)
      REG_EVENTS: return "EVENTS";
      REG_CORES: return "CORES";
      REG_DROPPED: return "DROPPED";
      REG_STALLS: return "STALLS";
      REG_TAG_ERRORS: return "TAG_ERRORS";
      REG_DISCARDED: return "DISCARDED";
      REG_CAP_FLAGS: return "CAP_FLAGS";
      default: begin
        if (addr >= REG_FRAMES && addr < REG_FRAMES + 16) begin
          return $sformatf("FRAMES%0d", (addr - REG_FRAMES) / 4);
        end
        return $sformatf("FILL%0d", (addr - REG_FILL) / 4);
      end
    endcase
  endfunction

  // Clearable counters, in the order the clear test visits them
  function automatic logic [11:0] clear_order(int index);
    if (index < 7) begin
      return REG_EVENTS + 12'(4 * index);
    end
    return REG_FRAMES + 12'(4 * (index - 7));
  endfunction

  function automatic void clear_count(logic [11:0] addr);
    case (addr)
      REG_EVENTS: cnt_events = 0;
      REG_CORES: cnt_cores = 0;
      REG_DROPPED: cnt_dropped = 0;
      REG_STALLS: begin
        cnt_stalls = 0;
        stalls_slack = 0;
      end
      REG_TAG_ERRORS: cnt_tag_errors = 0;
      REG_DISCARDED: cnt_discarded = 0;
      REG_CAP_FLAGS: cnt_cap_flags = '0;
      default: cnt_frames[(addr - REG_FRAMES) / 4] = 0;
    endcase
  endfunction

  // Read every counter with the design idle and compare
  task automatic check_counters(input string label);
    logic [11:0] addr;
    logic [31:0] want;
    logic [31:0] value;
    int waits;
    bit known;
    note($sformatf("%s: counters against the bench's counts", label));
    for (int r = 0; r < 15; r++) begin
      if (r < 7) begin
        addr = REG_EVENTS + 12'(4 * r);
      end else if (r < 11) begin
        addr = REG_FILL + 12'(4 * (r - 7));
      end else begin
        addr = REG_FRAMES + 12'(4 * (r - 11));
      end
      known = expected_counter(addr, want);
      reg_read(addr, value, waits);
      if (addr == REG_STALLS && stalls_slack > 0) begin
        if (value > want || value + stalls_slack < want) begin
          fail($sformatf("%s: STALLS reads %0d, expected %0d to %0d", label, value, want - stalls_slack, want));
        end else begin
          note($sformatf("  %-10s %0d (%0d to %0d after a core reset)", "STALLS", value, want - stalls_slack,
                         want));
        end
      end else if (!known) begin
        note($sformatf("  %-10s %0d (not compared after a reset)", counter_name(addr), value));
      end else if (value !== want) begin
        fail($sformatf("%s: %s reads %0d, expected %0d", label, counter_name(addr), value, want));
      end else begin
        note($sformatf("  %-10s %0d", counter_name(addr), value));
      end
    end
  endtask

  // Clear every counter with the design idle
  task automatic clear_counters();
    op_clear();
    for (int r = 0; r < 11; r++) begin
      op_add(1'b1, clear_order(r), $urandom, 3'd2);
    end
    ahb_run(1'b0);
    for (int r = 0; r < 11; r++) begin
      clear_count(clear_order(r));
    end
    frames_known = 1'b1;
  endtask

  // Traffic

  bit feeding = 1'b0;
  bit feeder_running = 1'b0;
  int feed_profile = 0;
  bit scramble = 1'b0;

  function automatic logic [15:0] random_hits(int density);
    logic [15:0] hits;
    case (density)
      0: begin
        hits = '0;
        repeat ($urandom_range(1, 3)) begin
          hits[$urandom_range(15)] = 1'b1;
        end
      end
      1: hits = $urandom & $urandom & $urandom;
      2: hits = $urandom;
      3: hits = $urandom | $urandom;
      default: hits = 16'hFFFF;
    endcase
    if (hits == 16'h0000) begin
      hits[$urandom_range(15)] = 1'b1;
    end
    return hits;
  endfunction

  // Eight to twelve hits: with the tag, two frames on one lane
  function automatic logic [15:0] wide_hits();
    logic [15:0] hits;
    hits = '0;
    while ($countones(hits) < 8) begin
      hits[$urandom_range(15)] = 1'b1;
    end
    repeat ($urandom_range(4)) begin
      hits[$urandom_range(15)] = 1'b1;
    end
    return hits;
  endfunction

  function automatic core_t make_core(int kind);
    core_t c;
    int density;
    int wide;
    c = '0;
    c.addr = $urandom;
    for (int w = 0; w < 8; w++) begin
      c.tot[32 * w +: 32] = $urandom;
    end
    density = $urandom_range(0, 3);
    wide = $urandom_range(3);
    for (int q = 0; q < 4; q++) begin
      case (kind)
        KIND_SPARSE: begin
          if ($urandom_range(99) < 60) begin
            c.hitmap[16 * q +: 16] = random_hits(0);
          end
        end
        KIND_MIXED: begin
          if ($urandom_range(99) < 70) begin
            c.hitmap[16 * q +: 16] = random_hits(density);
          end
        end
        KIND_DENSE: c.hitmap[16 * q +: 16] = random_hits($urandom_range(2, 3));
        KIND_FULL: c.hitmap[16 * q +: 16] = 16'hFFFF;
        KIND_HALF: c.hitmap[16 * q +: 16] = (q < 2) ? 16'hFFFF : 16'h0000;
        KIND_WIDE: c.hitmap[16 * q +: 16] = (q == wide) ? wide_hits() : 16'h0000;
        default: c.hitmap[16 * q +: 16] = 16'h0000;
      endcase
    end
    return c;
  endfunction

  // Tag modes: 0 in sequence, 1 jump, 2 repeat the last tag
  function automatic void push_event(int cores, int kind, int tag_mode);
    core_t c;
    logic [7:0] tag;
    case (tag_mode)
      1: tag = next_tag + 8'($urandom_range(2, 200));
      2: tag = next_tag - 8'd1;
      default: tag = next_tag;
    endcase
    next_tag = tag + 8'd1;
    for (int n = 0; n < cores; n++) begin
      c = make_core(kind);
      c.first = (n == 0);
      c.last = (n == cores - 1);
      c.tag = tag;
      if (scramble && n > 0) begin
        if ($urandom_range(99) < 50) begin
          c.tag = $urandom;
        end
        if ($urandom_range(99) < 10) begin
          c.first = 1'b1;
        end
      end
      if (scramble && n == 0 && $urandom_range(99) < 5) begin
        c.first = 1'b0;
      end
      offer_q.push_back(c);
    end
  endfunction

  // Profiles: 0 mixed sizes, 1 workload mix, 2 sparse one-core events,
  // 3 five-frame one-core events
  function automatic void push_random_event(int profile);
    int pick;
    int tag_mode;
    pick = $urandom_range(99);
    tag_mode = 0;
    if (scramble) begin
      if (pick < 8) begin
        tag_mode = 1;
      end else if (pick < 11) begin
        tag_mode = 2;
      end
      pick = $urandom_range(99);
    end
    case (profile)
      1: begin
        if (pick < 5) begin
          push_event($urandom_range(1, 3), KIND_EMPTY, tag_mode);
        end else if (pick < 15) begin
          push_event(1, KIND_SPARSE, tag_mode);
        end else if (pick < 75) begin
          push_event($urandom_range(4, 16), KIND_MIXED, tag_mode);
        end else begin
          push_event($urandom_range(2, 10), KIND_DENSE, tag_mode);
        end
      end
      2: push_event(1, KIND_SPARSE, tag_mode);
      3: push_event(1, KIND_WIDE, tag_mode);
      default: begin
        if (pick < 15) begin
          push_event(1, ($urandom_range(1) != 0) ? KIND_SPARSE : KIND_MIXED, tag_mode);
        end else if (pick < 25) begin
          push_event($urandom_range(1, 4), KIND_EMPTY, tag_mode);
        end else if (pick < 80) begin
          push_event($urandom_range(2, 10), KIND_MIXED, tag_mode);
        end else begin
          push_event($urandom_range(2, 8), KIND_DENSE, tag_mode);
        end
      end
    endcase
  endfunction

  // Keep the offer queue topped up while feeding is on
  task automatic feeder();
    feeder_running = 1'b1;
    while (feeding) begin
      if (offer_q.size() < 48) begin
        push_random_event(feed_profile);
      end else begin
        @(posedge core_clk);
      end
    end
    feeder_running = 1'b0;
  endtask

  task automatic start_feeding(input int profile);
    feed_profile = profile;
    feeding = 1'b1;
    fork
      feeder();
    join_none
  endtask

  task automatic stop_feeding();
    feeding = 1'b0;
    while (feeder_running) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_word(input int cycles);
    repeat (cycles) @(posedge word_clk);
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  // Wait until every offered core is taken and every event has left
  task automatic wait_drain(input string label);
    longint progress;
    longint last_change;
    progress = frames_moved + cores_taken;
    last_change = core_cycle;
    while (offer_q.size() > 0 || current_valid || expq.size() > 0 || event_position > 0) begin
      @(posedge core_clk);
      if (frames_moved + cores_taken != progress) begin
        progress = frames_moved + cores_taken;
        last_change = core_cycle;
      end else if (core_cycle - last_change > 5000) begin
        fail($sformatf("%s: no progress for 5000 core cycles, %0d cores offered, %0d events pending", label,
                       offer_q.size() + current_valid, expq.size()));
        stop_run();
      end
    end
    wait_word(24);
    note($sformatf("%s: drained, %0d events and %0d frames checked", label, events_checked, frames_checked));
  endtask

  // Wait until mx_ready has stayed low for a while
  task automatic wait_intake_stopped(input string label);
    int low;
    int waited;
    low = 0;
    waited = 0;
    while (low < 300) begin
      @(posedge core_clk);
      waited++;
      low = seen_ready ? 0 : low + 1;
      if (waited > 20000) begin
        fail($sformatf("%s: intake never stops", label));
        stop_run();
      end
    end
  endtask

  // Resets

  task automatic initial_reset();
    core_rst_n = 1'b0;
    word_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    @(negedge word_clk);
    #0.007;
    word_rst_n = 1'b1;
    @(negedge core_clk);
    #0.007;
    core_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    armed = 1'b1;
    repeat (4) @(posedge hclk);
    note("reset released");
  endtask

  // Start the first event after a core reset out of sequence, which the
  // tag check must not count, and keep the later events in sequence
  function automatic void jump_tags();
    logic [7:0] offset;
    bit shifted;
    offset = 8'($urandom_range(2, 250));
    shifted = 1'b0;
    if (current_valid && current_core.first) begin
      current_core.tag += offset;
      shifted = 1'b1;
    end
    foreach (offer_q[i]) begin
      if (offer_q[i].first) begin
        shifted = 1'b1;
      end
      if (shifted) begin
        offer_q[i].tag += offset;
      end
    end
    next_tag += offset;
  endfunction

  // Assert core_rst_n between edges and reset the model with it
  task automatic core_reset_assert();
    #0.007;
    core_rst_n = 1'b0;
    model_core_reset();
    jump_tags();
    note("core reset asserted");
  endtask

  // Release core_rst_n now and watch mx_ready rise
  function automatic void core_reset_rise();
    core_rst_n = 1'b1;
    collector_core_reset();
    ready_watch = 1'b1;
    ready_watch_edges = 0;
    release_edges = 0;
  endfunction

  // Release just before a core negedge so that a core is offered in the
  // first cycle, and read a core register in the first hclk cycle
  task automatic core_reset_release();
    gap_saved = gap_percent;
    gap_percent = 0;
    @(posedge core_clk);
    #(core_half_ns - 0.003);
    core_reset_rise();
    op_clear();
    op_add(1'b0, REG_CORES, '0, 3'd2);
    ahb_run(1'b1);
    if (op_rdata[0] !== 32'h0) begin
      fail($sformatf("CORES read %0d just after core reset, expected 0", op_rdata[0]));
    end else begin
      note($sformatf("core reset released: CORES reads 0 in the first hclk cycle (%0d wait states)", op_waits[0]));
    end
    gap_percent = gap_saved;
  endtask

  task automatic expect_status(input logic [31:0] want, input string label);
    logic [31:0] value;
    int waits;
    reg_read(REG_STATUS, value, waits);
    if (value !== want || waits != 0) begin
      fail($sformatf("%s: STATUS %08x with %0d wait states, expected %08x", label, value, waits, want));
    end else begin
      note($sformatf("%s: STATUS %0d", label, value));
    end
  endtask

  // Wait, for a while, until a core inside an event is offered. With the
  // intake stopped the offered core may never change, so give up quietly.
  task automatic wait_mid_event();
    for (int tries = 0; tries < 400; tries++) begin
      @(negedge core_clk);
      #0.004;
      if (current_valid && !current_core.first && !current_core.last) begin
        break;
      end
    end
  endtask

  // Cut an event with a core reset, read during it and at its end
  task automatic core_reset_pulse();
    logic [31:0] value;
    int waits;
    int discarded_start;
    bit cut_inside;
    wait_mid_event();
    cut_inside = current_valid && !current_core.first;
    core_reset_assert();
    repeat (4) @(posedge hclk);
    expect_status(32'h1, "core reset");
    reg_read(REG_EVENTS, value, waits);
    if (value !== 32'h0 || waits != 0) begin
      fail($sformatf("EVENTS read %0d with %0d wait states during core reset", value, waits));
    end
    repeat (6) @(posedge hclk);
    discarded_start = cores_discarded;
    core_reset_release();
    repeat (6) @(posedge hclk);
    expect_status(32'h0, "after core reset");
    wait_ns(1500.0);
    if (cut_inside && cores_discarded == discarded_start) begin
      fail("no core of the cut event was discarded after the core reset");
    end else begin
      note($sformatf("core reset: %0d cores discarded until a first core", cores_discarded - discarded_start));
    end
  endtask

  task automatic word_reset_assert();
    #0.007;
    word_rst_n = 1'b0;
    collector_word_reset();
    note("word reset asserted");
  endtask

  // Release just before an hclk negedge and read FRAMES0 in the first cycle
  task automatic word_reset_release();
    gap_saved = gap_percent;
    gap_percent = 0;
    @(posedge hclk);
    #(2.0 - 0.003);
    word_rst_n = 1'b1;
    op_clear();
    op_add(1'b0, REG_FRAMES, '0, 3'd2);
    ahb_run(1'b1);
    if (op_rdata[0] > cnt_frames[0]) begin
      fail($sformatf("FRAMES0 read %0d just after word reset, only %0d delivered", op_rdata[0], cnt_frames[0]));
    end else begin
      note($sformatf("word reset released: FRAMES0 read %0d (%0d wait states)", op_rdata[0], op_waits[0]));
    end
    gap_percent = gap_saved;
  endtask

  task automatic word_reset_pulse(input int hold_cycles);
    logic [31:0] value;
    int waits;
    @(negedge word_clk);
    word_reset_assert();
    if (hold_cycles >= 4) begin
      repeat (4) @(posedge hclk);
      expect_status(32'h2, "word reset");
      reg_read(REG_FRAMES + 12'h4, value, waits);
      if (value !== 32'h0 || waits != 0) begin
        fail($sformatf("FRAMES1 read %0d with %0d wait states during word reset", value, waits));
      end
    end
    wait_word(hold_cycles);
    word_reset_release();
  endtask

  // Resets at chosen points of the clock cycles

  function automatic bit near_edge(realtime at, realtime last_edge, realtime period);
    realtime offset;
    offset = at - last_edge;
    offset = offset - period * $floor(offset / period);
    return offset < 0.015 || period - offset < 0.015;
  endfunction

  // Keep a reset fall 15 ps clear of every core_clk and word_clk edge,
  // since a fall at an edge races the edge in simulation
  task automatic clear_of_edges();
    for (int tries = 0; tries < 4; tries++) begin
      if (!near_edge($realtime + 0.007, word_edge_time, 2.0 * word_half_ns)
          && !near_edge($realtime + 0.007, core_edge_time, 2.0 * core_half_ns)) begin
        break;
      end
      #0.03;
    end
  endtask

  // Lower word_rst_n 300 ps before a word_clk edge
  task automatic word_reset_before_edge(input int hold_cycles);
    @(posedge word_clk);
    #(2.5 - 0.3 - 0.007);
    clear_of_edges();
    word_reset_assert();
    wait_word(hold_cycles);
    word_reset_release();
  endtask

  // Lower core_rst_n 300 ps before a word_clk edge
  task automatic core_reset_before_word_edge();
    @(posedge word_clk);
    #(2.5 - 0.3 - 0.007);
    clear_of_edges();
    core_reset_assert();
    repeat (6) @(posedge hclk);
    core_reset_release();
  endtask

  // Lower word_rst_n at an offset after a core_clk edge
  task automatic word_reset_in_core_cycle(input real offset, input int hold_cycles);
    @(posedge core_clk);
    #(offset - 0.007);
    clear_of_edges();
    word_reset_assert();
    wait_word(hold_cycles);
    word_reset_release();
  endtask

  // Lower core_rst_n 300 ps before the edge that would take a first core.
  // The matrix offers the core again after the reset, so its event must
  // come out whole.
  task automatic core_reset_on_offer();
    int number;
    logic [7:0] tag;
    bit found;
    found = 1'b0;
    for (int tries = 0; tries < 400 && !found; tries++) begin
      @(negedge core_clk);
      #0.004;
      found = current_valid && current_core.first && seen_ready;
    end
    if (!found) begin
      note("no first core offered with mx_ready high, case skipped");
      return;
    end
    #(core_half_ns - 0.3 - 0.004 - 0.007);
    clear_of_edges();
    core_reset_assert();
    number = event_number;
    tag = current_core.tag;
    repeat (6) @(posedge hclk);
    core_reset_release();
    for (int waited = 0; waited < 2000 && !event_delivered.exists(number); waited++) begin
      @(posedge core_clk);
    end
    if (!event_delivered.exists(number)) begin
      fail($sformatf("event %0d tag %02x, offered as core_rst_n fell and again after the reset, was not delivered",
                     number, tag));
    end else begin
      note($sformatf("event %0d tag %02x, offered again after the reset, delivered whole", number, tag));
    end
  endtask

  // Pulse core_rst_n low for half a core cycle, clear of every core_clk edge
  task automatic core_reset_short();
    @(posedge core_clk);
    #(0.1 - 0.007);
    clear_of_edges();
    core_reset_assert();
    #(core_half_ns);
    core_reset_rise();
  endtask

  // Pulse word_rst_n low within a word cycle, clear of every word_clk edge
  task automatic word_reset_short();
    real width;
    width = real'($urandom_range(300, 2200)) / 1000.0;
    @(posedge word_clk);
    #(0.1 - 0.007);
    clear_of_edges();
    word_reset_assert();
    #(width);
    word_rst_n = 1'b1;
  endtask

  // Hold one reset low for a time, from 7 ps after the call
  task automatic word_reset_for(input real width);
    clear_of_edges();
    word_reset_assert();
    #(width);
    word_rst_n = 1'b1;
  endtask

  task automatic core_reset_for(input real width);
    clear_of_edges();
    core_reset_assert();
    #(width);
    core_reset_rise();
  endtask

  // Pulse word_rst_n twice, the second fall spacing ns after the first
  task automatic word_reset_twice(input real first_width, input real spacing, input real second_width);
    fork
      word_reset_for(first_width);
      begin
        #(spacing);
        word_reset_for(second_width);
      end
    join
  endtask

  // Pulse both resets, each falling at its own time from now
  task automatic reset_pair(input real word_fall, input real word_width, input real core_fall,
                            input real core_width);
    fork
      begin
        #(word_fall);
        word_reset_for(word_width);
      end
      begin
        #(core_fall);
        core_reset_for(core_width);
      end
    join
  endtask

  // Start a case at a random point of the word cycle
  task automatic random_phase();
    @(posedge word_clk);
    #(real'($urandom_range(int'(2000.0 * word_half_ns) - 10)) / 1000.0);
  endtask

  // Reset both domains after a hang, and stop if output does not resume
  task automatic recover_block(input string label);
    longint events_start;
    note($sformatf("%s: core and word resets to go on", label));
    @(negedge core_clk);
    clear_of_edges();
    core_reset_assert();
    repeat (6) @(posedge hclk);
    core_reset_release();
    word_reset_pulse(6);
    events_start = events_checked;
    for (int waited = 0; waited < 2000 && events_checked < events_start + 3; waited++) begin
      @(posedge word_clk);
    end
    if (events_checked < events_start + 3) begin
      fail($sformatf("%s: output does not resume after core and word resets", label));
      stop_run();
    end
  endtask

  // Wait for whole events after a reset case, with the feeder running
  task automatic expect_events(input string label, input int count);
    longint events_start;
    longint frames_start;
    realtime start;
    events_start = events_checked;
    frames_start = frames_moved;
    start = $realtime;
    while (events_checked < events_start + count) begin
      @(posedge word_clk);
      if ($realtime - start > 3000.0) begin
        if (frames_moved == frames_start) begin
          fail($sformatf("%s: no frame delivered within 3 us", label));
        end else begin
          fail($sformatf("%s: %0d frames but %0d whole events delivered within 3 us", label,
                         frames_moved - frames_start, events_checked - events_start));
        end
        recover_block(label);
        return;
      end
    end
  endtask

  // Pulse hresetn on hclk and start the queued transfers in the first
  // cycle after it
  task automatic hreset_run();
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    ahb_run(1'b1);
  endtask

  // Pulse hresetn on hclk and read CTRL in the first cycle after it
  task automatic hreset_pulse();
    gap_saved = gap_percent;
    gap_percent = 0;
    op_clear();
    op_add(1'b0, REG_CTRL, '0, 3'd2);
    hreset_run();
    if (op_rdata[0] !== 32'h1 || op_waits[0] != 0) begin
      fail($sformatf("CTRL read %08x just after hresetn, expected 1", op_rdata[0]));
    end else begin
      note("hresetn released: CTRL reads 1 in the first cycle");
    end
    gap_percent = gap_saved;
  endtask

  // Check the reference against the worked examples

  task automatic self_test();
    logic [109:0] record;
    int length;
    part_builder part;
    core_t c;

    length = encode_quarter(14'h0A5C, 2'd1, 16'h0201, (64'hC << 36) | 64'h5, record);
    if (length != 37 || record[109 -: 37] != 37'b0010100101110001111010101010001011100) begin
      fail($sformatf("reference record of the worked example: %0d bits %b", length, record[109 -: 37]));
    end

    part = new(1'b0);
    length = encode_quarter(14'h0000, 2'd0, 16'h8000, 64'h0, record);
    void'(part.add_record(8'h37, record, length));
    part.close(8'h37);
    if (part.frames.size() != 1 || part.frames[0] != 64'h9B8000007FFFFFFF) begin
      fail($sformatf("reference frame of the two-core example: %016x", part.frames[0]));
    end

    // Two-core example through the dispatch model
    c = '0;
    c.hitmap = 64'h0000_0000_0000_8000;
    c.tag = 8'h37;
    c.first = 1'b1;
    model_accept(c);
    c.hitmap = 64'h0000_0000_0001_0000;
    c.first = 1'b0;
    c.last = 1'b1;
    model_accept(c);
    if (expq.size() != 1 || expq[0].frames.size() != 4 || expq[0].frames[0] != 64'h9B8000007FFFFFFF
        || expq[0].frames[2] != {1'b1, 8'h37, {55{1'b1}}} || expq[0].frames[3] != {1'b1, 8'h37, {55{1'b1}}}) begin
      fail("reference event of the two-core example");
    end
    expq.delete();
    event_number = 0;
    stream_frames_made = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_alloc_total[lane] = 0;
    end
    model_core_reset();
    frames_known = 1'b1;
    note("reference: worked examples of the record and the frame reproduced");
  endtask

  // Runs

  // Sustained traffic, one core per cycle offered, receivers always ready
  task automatic test_workload();
    int phase;
    longint target;
    note("workload: one core per cycle offered, receivers always ready");
    ready_mode = READY_ALL;
    gap_percent = 0;
    hold_offers = 1'b1;
    for (int n = 0; n < 6; n++) begin
      push_random_event(1);
    end
    for (int n = 0; n < 200 && !seen_ready; n++) begin
      @(posedge core_clk);
    end
    if (!seen_ready) begin
      fail("mx_ready never rises after reset");
      stop_run();
    end
    intake_measure = 1'b1;
    drain_measure = 1'b1;
    @(posedge core_clk);
    hold_offers = 1'b0;

    // Mixed events, one-core events of four and five frames, mixed again
    phase = 1;
    note("workload: mixed events");
    while (phase <= 4) begin
      if (offer_q.size() >= 64) begin
        @(posedge core_clk);
      end else if (phase == 1) begin
        push_random_event(1);
        if (stream_frames_made + 4 * offer_q.size() > 4400) begin
          phase = 2;
          target = event_number + offer_q.size() + 600;
          note("workload: one-core sparse events, one frame per part");
        end
      end else if (phase == 2) begin
        push_random_event(2);
        if (event_number + offer_q.size() >= target) begin
          phase = 3;
          target = event_number + offer_q.size() + 300;
          note("workload: one-core events of five frames");
        end
      end else if (phase == 3) begin
        push_random_event(3);
        if (event_number + offer_q.size() >= target) begin
          phase = 4;
          note("workload: mixed events");
        end
      end else begin
        push_random_event(1);
        if (stream_frames_made + 4 * offer_q.size() > 12000) begin
          phase = 5;
        end
      end
    end
    wait_drain("workload");
    drain_measure = 1'b0;

    for (int lane = 0; lane < 4; lane++) begin
      if (lane_alloc_total[lane] <= 2 * BUFFER_FRAMES) begin
        fail($sformatf("workload wrote only %0d frames to lane %0d", lane_alloc_total[lane], lane));
      end
    end
    note($sformatf("workload: %0d, %0d, %0d, %0d frames through the lane buffers", lane_alloc_total[0],
                   lane_alloc_total[1], lane_alloc_total[2], lane_alloc_total[3]));
    if (!intake_done || intake_end <= intake_first) begin
      fail("workload: mx_ready never fell");
    end else begin
      note($sformatf("intake: %0d cores in %0d cycles before mx_ready fell", intake_accepted,
                     intake_end - intake_first));
      $display("FIGURE intake_cores_per_cycle %0.4f", real'(intake_accepted) / real'(intake_end - intake_first));
      if (intake_accepted < intake_end - intake_first) begin
        fail("intake: fewer than one core per cycle while mx_ready was high");
      end
    end
    if (!drain_started) begin
      fail("workload: the four lanes were never valid together");
    end else begin
      note($sformatf("drain: %0d frames in %0d word cycles", drain_frames_at_last - drain_frames_before,
                     drain_last - drain_first + 1));
      $display("FIGURE drain_bits_per_word_cycle %0.2f",
               64.0 * real'(drain_frames_at_last - drain_frames_before) / real'(drain_last - drain_first + 1));
      if (drain_frames_at_last - drain_frames_before < 4 * (drain_last - drain_first + 1)) begin
        fail("drain: the output lanes missed word cycles with the receivers ready");
      end
    end
    check_counters("workload");
  endtask

  // Every ready pattern of period one to four on every lane
  task automatic test_ready();
    note("ready: random traffic, ol_ready in every pattern of period 1 to 4");
    ready_mode = READY_PATTERN;
    gap_percent = 15;
    hold_offers = 1'b0;
    start_feeding(0);
    for (int segment = 0; segment < 26; segment++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_pattern[lane] = (segment + 7 * lane) % 26;
      end
      wait_word(56);
      if (segment % 6 == 5) begin
        note($sformatf("ready: %0d of 26 pattern sets, %0d frames checked", segment + 1, frames_checked));
      end
    end
    ready_mode = READY_RANDOM;
    for (int step = 0; step < 3; step++) begin
      ready_percent = 30 + 30 * step;
      note($sformatf("ready: random, %0d%% ready", ready_percent));
      wait_word(180);
    end
    stop_feeding();
    ready_mode = READY_ALL;
    wait_drain("ready");
    check_counters("ready");
  endtask

  // Check FILL with the output stalled from empty. The builder has then
  // read 29 to 32 stream frames, so events that end within them may have
  // been freed.
  task automatic check_fill_stalled(input string label);
    int read_low;
    int read_high;
    int total;
    int cumulative;
    int freed_low;
    int freed_high;
    int fill_low;
    int fill_high;
    logic [31:0] value;
    int waits;
    total = 0;
    foreach (expq[j]) begin
      total += expq[j].frames.size();
    end
    read_low = (total < 4 * FIFO_DEPTH - 3) ? total : 4 * FIFO_DEPTH - 3;
    read_high = 4 * FIFO_DEPTH;
    cumulative = 0;
    freed_low = 0;
    freed_high = 0;
    foreach (expq[j]) begin
      cumulative += expq[j].frames.size();
      if (cumulative <= read_low) begin
        freed_low = j + 1;
      end
      if (cumulative <= read_high) begin
        freed_high = j + 1;
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      fill_low = lane_main[lane].frames.size();
      fill_high = fill_low;
      foreach (expq[j]) begin
        if (j >= freed_high) begin
          fill_low += expq[j].lane_frames[lane];
        end
        if (j >= freed_low) begin
          fill_high += expq[j].lane_frames[lane];
        end
      end
      reg_read(REG_FILL + 12'(4 * lane), value, waits);
      if (value < fill_low || value > fill_high || value > BUFFER_FRAMES) begin
        fail($sformatf("%s: FILL%0d reads %0d, expected %0d to %0d", label, lane, value, fill_low, fill_high));
      end else begin
        note($sformatf("%s: FILL%0d = %0d (expected %0d to %0d)", label, lane, value, fill_low, fill_high));
      end
    end
  endtask

  task automatic test_limits();
    logic [31:0] value;
    int waits;
    int most;
    int accepted;
    int freed_low;
    int freed_high;
    int cumulative;
    gap_percent = 0;
    hold_offers = 1'b0;

    // Buffer full: large events with the output stalled
    note("limits: buffer full, large events with the output stalled");
    ready_mode = READY_NONE;
    push_event(60, KIND_DENSE, 0);
    for (int n = 0; n < 5; n++) begin
      push_event(250, KIND_DENSE, 0);
    end
    wait_intake_stopped("buffer full");
    check_fill_stalled("buffer full");
    most = 0;
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(REG_FILL + 12'(4 * lane), value, waits);
      if (value > most) begin
        most = value;
      end
    end
    if (most <= BUFFER_FRAMES - FREE_MARGIN || most > BUFFER_FRAMES - FREE_MARGIN + FLIGHT_FRAMES) begin
      fail($sformatf("buffer full: intake stopped with the fullest lane at %0d frames, expected %0d to %0d", most,
                     BUFFER_FRAMES - FREE_MARGIN + 1, BUFFER_FRAMES - FREE_MARGIN + FLIGHT_FRAMES));
    end else begin
      note($sformatf("buffer full: intake stopped with the fullest lane at %0d frames", most));
    end
    ready_mode = READY_ALL;
    wait_drain("buffer full");

    // Index full: one-core events with the output stalled
    note("limits: index full, one-core events with the output stalled");
    ready_mode = READY_NONE;
    for (int n = 0; n < 90; n++) begin
      push_event(1, KIND_SPARSE, 0);
    end
    wait_intake_stopped("index full");
    accepted = expq.size();
    cumulative = 0;
    freed_low = 0;
    freed_high = 0;
    foreach (expq[j]) begin
      cumulative += expq[j].frames.size();
      if (cumulative <= 4 * FIFO_DEPTH - 3) begin
        freed_low = j + 1;
      end
      if (cumulative <= 4 * FIFO_DEPTH) begin
        freed_high = j + 1;
      end
    end
    if (accepted < EVENT_LIMIT + freed_low || accepted > EVENT_LIMIT + 2 + freed_high) begin
      fail($sformatf("index full: %0d events taken, expected %0d to %0d", accepted, EVENT_LIMIT + freed_low,
                     EVENT_LIMIT + 2 + freed_high));
    end else begin
      note($sformatf("index full: intake stopped after %0d events (%0d to %0d allowed)", accepted,
                     EVENT_LIMIT + freed_low, EVENT_LIMIT + 2 + freed_high));
    end
    check_fill_stalled("index full");
    ready_mode = READY_ALL;
    wait_drain("index full");

    // Part cap: a record on every lane in every cycle, then every other cycle
    note("limits: part cap, full cores on all lanes");
    push_event(3, KIND_MIXED, 0);
    push_event(600, KIND_FULL, 0);
    push_event(4, KIND_MIXED, 0);
    note("limits: part cap, two full quarters per core");
    push_event(1150, KIND_HALF, 0);
    push_event(2, KIND_MIXED, 0);
    wait_drain("part cap");
    expect_read("DROPPED", REG_DROPPED, cnt_dropped, 1'b0);
    expect_read("CAP_FLAGS", REG_CAP_FLAGS, {28'h0, cnt_cap_flags}, 1'b0);
    if (cnt_cap_flags != 4'hF) begin
      fail("part cap: the reference capped fewer than four lanes");
    end
    op_clear();
    op_add(1'b1, REG_CAP_FLAGS, 32'hFFFF_FFFF, 3'd2);
    op_add(1'b0, REG_CAP_FLAGS, '0, 3'd2);
    op_add(1'b0, REG_DROPPED, '0, 3'd2);
    ahb_run(1'b0);
    cnt_cap_flags = '0;
    if (op_rdata[1] !== 32'h0 || op_rdata[2] !== cnt_dropped) begin
      fail($sformatf("CAP_FLAGS %0d and DROPPED %0d after clearing CAP_FLAGS", op_rdata[1], op_rdata[2]));
    end else begin
      note("part cap: CAP_FLAGS clears alone");
    end

    // A core reset while records are being dropped zeroes every core
    // counter, drops in flight included
    note("limits: core reset while a capped part drops records");
    push_event(600, KIND_FULL, 0);
    for (int n = 0; n < 2000 && !lane_main[0].dropping; n++) begin
      @(posedge core_clk);
    end
    if (!lane_main[0].dropping) begin
      fail("limits: the capped event never reached the cap");
    end
    wait_core(6);
    @(negedge core_clk);
    core_reset_assert();
    repeat (8) @(posedge hclk);
    core_reset_release();
    while (offer_q.size() > 0 || current_valid) begin
      @(posedge core_clk);
    end
    wait_core(20);
    note($sformatf("limits: rest of the cut event discarded, %0d cores", cores_discarded));
    check_counters("after core reset");

    // Empty and single-core events, tags out of sequence
    note("limits: empty and single-core events, tags out of sequence");
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    gap_percent = 10;
    scramble = 1'b1;
    for (int n = 0; n < 160; n++) begin
      push_random_event(0);
      if (n % 40 == 39) begin
        push_event(1, KIND_EMPTY, 0);
        push_event(5, KIND_EMPTY, 1);
        push_event(1, KIND_SPARSE, 2);
      end
    end
    wait_drain("tags");
    scramble = 1'b0;
    ready_mode = READY_ALL;
    note($sformatf("tags: %0d out-of-sequence tags sent", cnt_tag_errors));
    check_counters("limits");
  endtask

  task automatic test_resets();
    int waits;
    longint count_start;
    note("resets: each reset alone during traffic");
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    gap_percent = 10;
    hold_offers = 1'b0;
    start_feeding(0);
    wait_ns(1500.0);

    // Core reset inside an event
    note("resets: core reset inside an event");
    core_reset_pulse();

    // Core reset with the output stalled
    note("resets: core reset with the output stalled");
    ready_mode = READY_NONE;
    wait_ns(300.0);
    core_reset_pulse();
    ready_mode = READY_RANDOM;

    // Word resets: long, short, and with the output stalled
    note("resets: word reset during traffic");
    word_reset_pulse(12);
    wait_ns(900.0);
    note("resets: short word reset");
    word_reset_pulse(1);
    wait_ns(900.0);
    note("resets: word reset with the output stalled");
    ready_mode = READY_NONE;
    wait_ns(400.0);
    word_reset_pulse(6);
    ready_mode = READY_RANDOM;
    wait_ns(600.0);

    // Word resets with one-core events in flight and one lane held back
    note("resets: word resets with small events and one slow lane");
    feed_profile = 2;
    ready_mode = READY_PATTERN;
    for (int n = 0; n < 8; n++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_pattern[lane] = (lane == (3 + 3 * n) % 4) ? 4 + n % 3 : 0;
      end
      wait_ns(real'($urandom_range(60, 400)));
      word_reset_pulse($urandom_range(1, 6));
    end
    feed_profile = 0;
    ready_mode = READY_RANDOM;
    wait_ns(600.0);

    // hresetn during traffic
    note("resets: hresetn during traffic");
    hreset_pulse();
    wait_ns(500.0);

    // hresetn while the intake is disabled
    note("resets: hresetn while CTRL.enable is 0");
    reg_write(REG_CTRL, 32'h0, waits);
    wait_core(40);
    if (seen_ready) begin
      fail("mx_ready high 40 cycles after CTRL.enable was cleared");
    end
    count_start = cores_taken;
    wait_core(60);
    if (cores_taken != count_start) begin
      fail("cores taken while CTRL.enable is 0");
    end
    hreset_pulse();
    wait_core(40);
    if (cores_taken == count_start) begin
      fail("intake does not resume after hresetn restored CTRL.enable");
    end else begin
      note("hresetn: intake resumed");
    end
    wait_ns(600.0);

    stop_feeding();
    ready_mode = READY_ALL;
    wait_drain("resets");
    note($sformatf("resets: %0d events missing after word resets", cnt_discarded));
    check_counters("resets");
  endtask

  task automatic check_ops(input string label, input logic [31:0] want [], input bit zero_wait);
    for (int i = 0; i < op_count; i++) begin
      if (!op_write[i] && op_rdata[i] !== want[i]) begin
        fail($sformatf("%s: read %0d of %03x gave %08x, expected %08x", label, i, op_addr[i], op_rdata[i],
                       want[i]));
      end
      if (zero_wait && op_waits[i] != 0) begin
        fail($sformatf("%s: transfer %0d to %03x took %0d wait states", label, i, op_addr[i], op_waits[i]));
      end
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] want [];
    int waits;
    int core_waits;
    int word_waits;
    longint count_start;
    longint count_end;
    int fall_cycles;
    logic [11:0] unmapped [12];
    ready_mode = READY_ALL;
    gap_percent = 0;
    hold_offers = 1'b0;

    // Own registers, back to back
    note("registers: ID, CTRL, STATUS back to back");
    op_clear();
    op_add(1'b0, REG_ID, '0, 3'd2);
    op_add(1'b0, REG_CTRL, '0, 3'd2);
    op_add(1'b0, REG_STATUS, '0, 3'd2);
    op_add(1'b0, REG_ID, '0, 3'd2);
    ahb_run(1'b0);
    want = new[4];
    want = '{ID_VALUE, 32'h1, 32'h0, ID_VALUE};
    check_ops("own registers", want, 1'b1);

    // Unmapped offsets
    note("registers: unmapped offsets read 0 with no wait state");
    unmapped = '{12'h00C, 12'h010, 12'h0FC, 12'h11C, 12'h130, 12'h13C, 12'h1FC, 12'h210, 12'h2F0, 12'h400,
                 12'h800, 12'hFFC};
    op_clear();
    for (int i = 0; i < 12; i++) begin
      op_add(1'b0, unmapped[i], '0, 3'd2);
    end
    ahb_run(1'b0);
    want = new[12];
    for (int i = 0; i < 12; i++) begin
      want[i] = 32'h0;
    end
    check_ops("unmapped", want, 1'b1);

    // Writes to read-only and unmapped offsets
    note("registers: writes to read-only and unmapped offsets are ignored");
    op_clear();
    op_add(1'b1, REG_ID, 32'h0, 3'd2);
    op_add(1'b1, REG_STATUS, 32'h3, 3'd2);
    op_add(1'b1, REG_FILL, 32'h55, 3'd2);
    op_add(1'b1, REG_FILL + 12'hC, 32'h55, 3'd2);
    op_add(1'b1, 12'h00C, 32'h0, 3'd2);
    op_add(1'b1, 12'h804, 32'h0, 3'd2);
    op_add(1'b0, REG_ID, '0, 3'd2);
    op_add(1'b0, REG_CTRL, '0, 3'd2);
    ahb_run(1'b0);
    want = new[8];
    want = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, ID_VALUE, 32'h1};
    check_ops("read-only writes", want, 1'b1);

    // CTRL read in the cycle after each write
    note("registers: CTRL read in the cycle after a write");
    op_clear();
    op_add(1'b1, REG_CTRL, 32'h0, 3'd2);
    op_add(1'b0, REG_CTRL, '0, 3'd2);
    op_add(1'b1, REG_CTRL, 32'hFFFF_FFFF, 3'd2);
    op_add(1'b0, REG_CTRL, '0, 3'd2);
    op_add(1'b1, REG_CTRL, 32'h0000_0100, 3'd0);
    op_add(1'b0, REG_CTRL, '0, 3'd2);
    op_add(1'b1, REG_CTRL, 32'h8000_0001, 3'd1);
    op_add(1'b0, REG_CTRL, '0, 3'd2);
    ahb_run(1'b0);
    want = new[8];
    want = '{32'h0, 32'h0, 32'h0, 32'h1, 32'h0, 32'h0, 32'h0, 32'h1};
    check_ops("CTRL forwarding", want, 1'b1);

    // Transfers that are not taken
    note("registers: idle, busy, unselected and stalled transfers are ignored");
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = REG_CTRL;
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b00;
    hwdata = 32'h0;
    @(negedge hclk);
    htrans = 2'b01;
    @(negedge hclk);
    htrans = 2'b10;
    hready_forced = 1'b1;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    @(negedge hclk);
    hready_forced = 1'b0;
    expect_read("CTRL", REG_CTRL, 32'h1, 1'b1);

    // Traffic that moves every counter: tag jumps, a capped event, stalls
    // and a word reset with frames in flight
    note("registers: traffic that moves every counter");
    scramble = 1'b1;
    for (int n = 0; n < 30; n++) begin
      push_random_event(0);
    end
    scramble = 1'b0;
    push_event(600, KIND_FULL, 1);
    for (int n = 0; n < 20; n++) begin
      push_random_event(0);
    end
    wait_ns(300.0);
    ready_mode = READY_NONE;
    wait_ns(500.0);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_ns(300.0);
    word_reset_pulse(6);
    ready_mode = READY_ALL;
    wait_drain("registers");
    check_counters("registers");
    for (int r = 0; r < 11; r++) begin
      void'(expected_counter(clear_order(r), value));
      if (value == 32'h0) begin
        fail($sformatf("registers: traffic left %s at 0", counter_name(clear_order(r))));
      end
    end

    // Handshake wait states from an idle bus
    repeat (10) @(posedge hclk);
    reg_read(REG_CORES, value, core_waits);
    repeat (10) @(posedge hclk);
    reg_read(REG_FRAMES + 12'h8, value, word_waits);
    if (core_waits < 4 || core_waits > 6 || word_waits < 5 || word_waits > 8) begin
      fail($sformatf("registers: %0d wait states for a core-domain read (4 to 6), %0d for a word-domain read (5 to 8)",
                     core_waits, word_waits));
    end else begin
      note($sformatf("registers: %0d wait states for a core-domain read, %0d for a word-domain read", core_waits,
                     word_waits));
    end

    // Clear each counter, read it in the next cycle, then read the
    // counters not yet cleared, which must keep their counts
    note("registers: each counter cleared alone and read in the next cycle");
    for (int r = 0; r < 11; r++) begin
      op_clear();
      op_add(1'b1, clear_order(r), $urandom, 3'd2);
      op_add(1'b0, clear_order(r), '0, 3'd2);
      for (int k = r + 1; k < 11; k++) begin
        op_add(1'b0, clear_order(k), '0, 3'd2);
      end
      ahb_run(1'b0);
      if (op_rdata[1] !== 32'h0) begin
        fail($sformatf("%s reads %0d in the cycle after its clear", counter_name(clear_order(r)), op_rdata[1]));
      end
      for (int k = r + 1; k < 11; k++) begin
        void'(expected_counter(clear_order(k), value));
        if (op_rdata[k - r + 1] !== value) begin
          fail($sformatf("%s reads %0d after %s was cleared, expected %0d", counter_name(clear_order(k)),
                         op_rdata[k - r + 1], counter_name(clear_order(r)), value));
        end
      end
      clear_count(clear_order(r));
    end
    note("registers: every clear acted on its own counter only");

    // Count STALLS exactly with the intake disabled
    note("registers: CTRL.enable = 0 stops the intake");
    hold_offers = 1'b1;
    push_event(1, KIND_MIXED, 0);
    @(negedge hclk);
    reg_write(REG_CTRL, 32'h0, waits);
    fall_cycles = -1;
    for (int n = 0; n < 30; n++) begin
      @(posedge core_clk);
      if (!seen_ready && fall_cycles < 0) begin
        fall_cycles = n;
      end
    end
    if (fall_cycles < 0 || fall_cycles > 8 || seen_ready) begin
      fail($sformatf("mx_ready falls %0d core cycles after CTRL.enable was cleared", fall_cycles));
    end else begin
      note($sformatf("registers: mx_ready low %0d core cycles after the write", fall_cycles));
    end
    count_start = cores_taken;
    hold_offers = 1'b0;
    wait_core(37);
    withdraw = 1'b1;
    wait_core(4);
    if (cores_taken != count_start) begin
      fail("a core was taken while CTRL.enable is 0");
    end
    note($sformatf("registers: core offered for %0d stalled cycles", cnt_stalls));
    expect_read("STALLS", REG_STALLS, cnt_stalls, 1'b0);
    withdraw = 1'b0;
    reg_write(REG_CTRL, 32'h1, waits);
    wait_core(20);
    if (cores_taken == count_start) begin
      fail("the intake does not resume after CTRL.enable is set");
    end
    wait_drain("enable");

    // Read while counters move. The value must lie between the counts
    // before and after the transfer.
    note("registers: reads and clears during traffic");
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    start_feeding(0);
    wait_ns(400.0);
    for (int n = 0; n < 3; n++) begin
      count_start = cnt_cores;
      reg_read(REG_CORES, value, waits);
      count_end = cnt_cores;
      if (value < count_start || value > count_end) begin
        fail($sformatf("CORES read %0d during traffic, counted %0d to %0d", value, count_start, count_end));
      end
      count_start = cnt_frames[n];
      reg_read(REG_FRAMES + 12'(4 * n), value, waits);
      count_end = cnt_frames[n];
      if (value < count_start || value > count_end) begin
        fail($sformatf("FRAMES%0d read %0d during traffic, counted %0d to %0d", n, value, count_start, count_end));
      end
    end
    count_start = cores_taken;
    op_clear();
    op_add(1'b1, REG_CORES, 32'h0, 3'd2);
    op_add(1'b0, REG_CORES, '0, 3'd2);
    ahb_run(1'b0);
    count_end = cores_taken;
    if (op_rdata[1] > count_end - count_start) begin
      fail($sformatf("CORES read %0d after a clear, only %0d cores taken since", op_rdata[1], count_end - count_start));
    end else begin
      note($sformatf("registers: CORES read %0d in the cycle after a clear during traffic", op_rdata[1]));
    end
    stop_feeding();
    ready_mode = READY_ALL;
    wait_drain("traffic");
    clear_counters();

    // A waiting read meets the core reset, then reads during the reset
    note("registers: a core-domain read meets a core reset");
    push_event(3, KIND_MIXED, 0);
    wait_drain("before core reset");
    op_clear();
    op_add(1'b0, REG_CORES, '0, 3'd2);
    fork
      ahb_run(1'b0);
      begin
        @(negedge hclk);
        @(negedge hclk);
        core_reset_assert();
      end
    join
    if (op_rdata[0] !== 32'h0 || op_waits[0] > 5) begin
      fail($sformatf("CORES read met the core reset: %0d after %0d wait states", op_rdata[0], op_waits[0]));
    end else begin
      note($sformatf("registers: the read completed with 0 after %0d wait states", op_waits[0]));
    end
    repeat (2) @(posedge hclk);
    op_clear();
    op_add(1'b0, REG_EVENTS, '0, 3'd2);
    op_add(1'b1, REG_CORES, 32'h0, 3'd2);
    op_add(1'b0, REG_FILL, '0, 3'd2);
    op_add(1'b0, REG_STATUS, '0, 3'd2);
    ahb_run(1'b0);
    want = new[4];
    want = '{32'h0, 32'h0, 32'h0, 32'h1};
    check_ops("during core reset", want, 1'b1);
    repeat (3) @(posedge hclk);
    core_reset_release();
    repeat (6) @(posedge hclk);
    expect_status(32'h0, "after core reset");

    // The same for the word domain
    note("registers: a word-domain read meets a word reset");
    push_event(3, KIND_MIXED, 0);
    wait_drain("before word reset");
    op_clear();
    op_add(1'b0, REG_FRAMES, '0, 3'd2);
    fork
      ahb_run(1'b0);
      begin
        @(negedge hclk);
        @(negedge hclk);
        word_reset_assert();
      end
    join
    if (op_rdata[0] !== 32'h0 || op_waits[0] > 5) begin
      fail($sformatf("FRAMES0 read met the word reset: %0d after %0d wait states", op_rdata[0], op_waits[0]));
    end else begin
      note($sformatf("registers: the read completed with 0 after %0d wait states", op_waits[0]));
    end
    repeat (2) @(posedge hclk);
    op_clear();
    op_add(1'b0, REG_FRAMES + 12'h4, '0, 3'd2);
    op_add(1'b1, REG_FRAMES, 32'h0, 3'd2);
    op_add(1'b0, REG_STATUS, '0, 3'd2);
    ahb_run(1'b0);
    want = new[3];
    want = '{32'h0, 32'h0, 32'h2};
    check_ops("during word reset", want, 1'b1);
    repeat (3) @(posedge hclk);
    word_reset_release();
    repeat (6) @(posedge hclk);
    expect_status(32'h0, "after word reset");

    // Traffic again after both resets
    note("registers: traffic after the resets");
    for (int n = 0; n < 12; n++) begin
      push_random_event(0);
    end
    wait_drain("after resets");
    check_counters("registers end");
  endtask

  // Revision cases

  bit          op_checked [16];
  bit          op_domain  [16];
  logic [31:0] op_want    [16];
  string       op_label   [16];
  bit          enable_model = 1'b1;
  string       case_label = "";
  string       case_errors = "";
  bit          case_resync = 1'b0;
  bit          resync_value = 1'b1;
  int          cases_run = 0;
  int          cases_differ = 0;

  function automatic string shape_name(logic [1:0] offset, logic [2:0] size);
    case (size)
      3'd0: return $sformatf("byte write at offset %0d", offset);
      3'd1: return $sformatf("halfword write at offset %0d", offset);
      default: return "word write";
    endcase
  endfunction

  function automatic string idle_text(int cycles);
    if (cycles == 1) begin
      return "one idle cycle";
    end
    return $sformatf("%0d idle cycles", cycles);
  endfunction

  function automatic void op_mark(bit checked, bit domain, logic [31:0] want, string label);
    op_checked[op_count - 1] = checked;
    op_domain[op_count - 1] = domain;
    op_want[op_count - 1] = want;
    op_label[op_count - 1] = label;
  endfunction

  // Write CTRL with value on hwdata[0] and its complement on bit 0 of the
  // other lanes, so that a strobe or a bit taken from the wrong lane shows
  function automatic void ctrl_write(logic [1:0] offset, logic [2:0] size, bit value);
    logic [31:0] data;
    data = $urandom;
    data[0] = value;
    data[8] = ~value;
    data[16] = ~value;
    data[24] = ~value;
    op_add(1'b1, REG_CTRL + 12'(offset), data, size);
    op_mark(1'b0, 1'b0, '0, {"CTRL ", shape_name(offset, size)});
    if (offset == 2'd0) begin
      enable_model = value;
    end
  endfunction

  function automatic void checked_read(logic [11:0] addr, logic [31:0] want, string label);
    op_add(1'b0, addr, '0, 3'd2);
    op_mark(1'b1, addr >= REG_EVENTS, want, label);
  endfunction

  function automatic void ctrl_read(string when);
    checked_read(REG_CTRL, {31'h0, enable_model}, {"CTRL ", when});
  endfunction

  function automatic void ctrl_write_read(logic [1:0] offset, logic [2:0] size, bit value);
    ctrl_write(offset, size, value);
    ctrl_read({"after the ", shape_name(offset, size), " with hwdata[0]=", value ? "1" : "0"});
  endfunction

  function automatic void counter_read(logic [11:0] addr, string when);
    logic [31:0] want;
    void'(expected_counter(addr, want));
    checked_read(addr, want, {counter_name(addr), " ", when});
  endfunction

  // A write clears the register whatever its size and offset
  function automatic void domain_op(bit write, logic [11:0] addr, logic [2:0] size);
    logic [11:0] word_addr;
    word_addr = {addr[11:2], 2'b00};
    op_add(write, addr, $urandom, size);
    op_mark(1'b0, 1'b1, '0, {write ? "write of " : "read of ", counter_name(word_addr)});
    if (write) begin
      clear_count(word_addr);
    end
  endfunction

  function automatic void case_begin(string label);
    case_label = label;
    case_errors = "";
    case_resync = 1'b0;
    cases_run++;
  endfunction

  // Run the queued transfers and keep what differs
  task automatic case_run(input bit after_hreset, input bit domain_reset);
    int last_read;
    bit differs;
    if (after_hreset) begin
      hreset_run();
    end else begin
      ahb_run(1'b0);
    end
    last_read = -1;
    differs = 1'b0;
    for (int i = 0; i < op_count; i++) begin
      if (op_checked[i] && op_rdata[i] !== op_want[i]) begin
        case_errors = {case_errors, $sformatf("; %s read %08x, expected %08x", op_label[i], op_rdata[i], op_want[i])};
        differs = 1'b1;
      end
      if (op_domain[i] && !domain_reset) begin
        if (op_waits[i] == 0) begin
          case_errors = {case_errors, $sformatf("; %s took no wait state", op_label[i])};
        end
      end else if (op_waits[i] != 0) begin
        case_errors = {case_errors, $sformatf("; %s took %0d wait states", op_label[i], op_waits[i])};
      end
      if (op_addr[i][11:2] == REG_CTRL[11:2]) begin
        if (!op_write[i]) begin
          last_read = i;
        end else if (op_addr[i][1:0] == 2'b00) begin
          last_read = -1;
        end
      end
    end
    if (differs && last_read >= 0 && !$isunknown(op_rdata[last_read][0])) begin
      case_resync = 1'b1;
      resync_value = op_rdata[last_read][0];
    end
  endtask

  // After a difference the model takes the last CTRL read, so that one
  // wrong write does not fail every case after it
  function automatic void case_end();
    if (case_resync) begin
      enable_model = resync_value;
    end
    if (case_errors != "") begin
      cases_differ++;
      fail({"revision: ", case_label, ":", case_errors.substr(1, case_errors.len() - 1)});
    end
  endfunction

  task automatic ctrl_set(input bit value);
    op_clear();
    ctrl_write(2'd0, 3'd2, value);
    case_run(1'b0, 1'b0);
  endtask

  // Cores must still be taken with enable at 1
  task automatic expect_intake(input string label);
    longint count_start;
    wait_core(20);
    count_start = cores_taken;
    wait_core(100);
    cases_run++;
    if (cores_taken == count_start) begin
      cases_differ++;
      fail($sformatf("revision: %s: no core taken in 100 core cycles", label));
    end else begin
      note($sformatf("revision: %s: %0d cores taken in 100 core cycles", label, cores_taken - count_start));
    end
  endtask

  task automatic test_revision();
    logic [1:0]  shape_offset [7];
    logic [2:0]  shape_size [7];
    logic [11:0] clear_addr [5];
    logic [2:0]  clear_size [5];
    logic [11:0] word_addr;
    logic [31:0] value;
    int waits;

    // A run against the other revision should list every case that differs
    error_limit = 100;
    ready_mode = READY_ALL;
    gap_percent = 0;
    hold_offers = 1'b0;
    shape_offset = '{2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd2, 2'd0};
    shape_size = '{3'd0, 3'd0, 3'd0, 3'd0, 3'd1, 3'd1, 3'd2};

    // Identifier
    note("revision: ID");
    case_begin("ID");
    op_clear();
    checked_read(REG_ID, ID_VALUE, "ID");
    ctrl_write(2'd0, 3'd2, 1'b1);
    checked_read(REG_ID, ID_VALUE, "ID after a CTRL write");
    ctrl_read("after the ID read");
    case_run(1'b0, 1'b0);
    case_end();
    note($sformatf("revision: ID %08x, revision byte %02x", op_rdata[0], op_rdata[0][7:0]));

    // Each size and offset alone, from both values of enable
    note("revision: CTRL written alone in each size and offset");
    for (int shape = 0; shape < 7; shape++) begin
      for (int start = 0; start < 2; start++) begin
        for (int bit_value = 0; bit_value < 2; bit_value++) begin
          case_begin($sformatf("%s with hwdata[0]=%0d from enable=%0d",
                               shape_name(shape_offset[shape], shape_size[shape]), bit_value, start));
          if (enable_model != 1'(start)) begin
            ctrl_set(1'(start));
          end
          op_clear();
          ctrl_write(shape_offset[shape], shape_size[shape], 1'(bit_value));
          ctrl_read("in the next cycle");
          case_run(1'b0, 1'b0);
          op_clear();
          ctrl_read("after an idle cycle");
          case_run(1'b0, 1'b0);
          case_end();
        end
      end
    end

    // Back to back
    note("revision: CTRL writes back to back");
    case_begin("lane-0 writes back to back");
    ctrl_set(1'b1);
    op_clear();
    ctrl_write(2'd0, 3'd0, 1'b0);
    ctrl_write(2'd0, 3'd1, 1'b1);
    ctrl_write(2'd0, 3'd2, 1'b0);
    ctrl_read("in the next cycle");
    ctrl_read("two cycles after");
    case_run(1'b0, 1'b0);
    case_end();

    case_begin("word write then byte write at offset 2");
    ctrl_set(1'b1);
    op_clear();
    ctrl_write(2'd0, 3'd2, 1'b0);
    ctrl_write(2'd2, 3'd0, 1'b1);
    ctrl_read("in the next cycle");
    ctrl_read("two cycles after");
    case_run(1'b0, 1'b0);
    case_end();

    case_begin("halfword write at offset 2 then byte write at offset 0");
    ctrl_set(1'b0);
    op_clear();
    ctrl_write(2'd2, 3'd1, 1'b1);
    ctrl_write(2'd0, 3'd0, 1'b0);
    ctrl_read("in the next cycle");
    ctrl_read("two cycles after");
    case_run(1'b0, 1'b0);
    case_end();

    case_begin("byte write at offset 1, halfword at offset 2, byte at offset 3");
    ctrl_set(1'b1);
    op_clear();
    ctrl_write(2'd1, 3'd0, 1'b0);
    ctrl_write(2'd2, 3'd1, 1'b0);
    ctrl_write(2'd3, 3'd0, 1'b0);
    ctrl_read("in the next cycle");
    ctrl_read("two cycles after");
    case_run(1'b0, 1'b0);
    case_end();

    case_begin("lane-0 and narrow writes alternating");
    ctrl_set(1'b0);
    op_clear();
    ctrl_write(2'd0, 3'd0, 1'b1);
    ctrl_write(2'd3, 3'd0, 1'b0);
    ctrl_write(2'd0, 3'd1, 1'b0);
    ctrl_write(2'd1, 3'd0, 1'b1);
    ctrl_read("in the next cycle");
    ctrl_read("two cycles after");
    case_run(1'b0, 1'b0);
    case_end();

    case_begin("writes and reads interleaved");
    ctrl_set(1'b1);
    op_clear();
    ctrl_write_read(2'd2, 3'd0, 1'b0);
    ctrl_write_read(2'd0, 3'd0, 1'b0);
    ctrl_write_read(2'd2, 3'd1, 1'b1);
    ctrl_write_read(2'd0, 3'd2, 1'b1);
    case_run(1'b0, 1'b0);
    case_end();

    // Idle cycles between
    note("revision: CTRL writes with idle cycles between");
    for (int idle = 0; idle < 3; idle++) begin
      case_begin({"byte write at offset 0, ", idle_text(idle + 1), ", byte write at offset 1"});
      ctrl_set(1'b1);
      op_clear();
      ctrl_write(2'd0, 3'd0, 1'b0);
      case_run(1'b0, 1'b0);
      repeat (idle) @(posedge hclk);
      op_clear();
      ctrl_write(2'd1, 3'd0, 1'b1);
      ctrl_read("in the next cycle");
      ctrl_read("two cycles after");
      case_run(1'b0, 1'b0);
      case_end();

      case_begin({"halfword write at offset 2, ", idle_text(idle + 1), ", byte write at offset 0"});
      ctrl_set(1'b0);
      op_clear();
      ctrl_write(2'd2, 3'd1, 1'b1);
      case_run(1'b0, 1'b0);
      repeat (idle) @(posedge hclk);
      op_clear();
      ctrl_read("after the idle cycles");
      ctrl_write_read(2'd0, 3'd0, 1'b1);
      case_run(1'b0, 1'b0);
      case_end();
    end

    // Wait states between
    note("revision: CTRL writes around core and word register transfers");
    case_begin("byte write at offset 0, CORES read, byte write at offset 2");
    ctrl_set(1'b1);
    op_clear();
    ctrl_write(2'd0, 3'd0, 1'b0);
    domain_op(1'b0, REG_CORES, 3'd2);
    ctrl_write(2'd2, 3'd0, 1'b1);
    ctrl_read("in the next cycle");
    ctrl_read("two cycles after");
    case_run(1'b0, 1'b0);
    case_end();

    case_begin("byte write at offset 3 held in its address phase by a FRAMES0 read");
    ctrl_set(1'b1);
    op_clear();
    domain_op(1'b0, REG_FRAMES, 3'd2);
    ctrl_write(2'd3, 3'd0, 1'b0);
    ctrl_read("in the next cycle");
    ctrl_read("two cycles after");
    case_run(1'b0, 1'b0);
    case_end();

    case_begin("byte write at offset 0 held in its address phase by an EVENTS read");
    ctrl_set(1'b1);
    op_clear();
    domain_op(1'b0, REG_EVENTS, 3'd2);
    ctrl_write(2'd0, 3'd0, 1'b0);
    ctrl_read("in the next cycle");
    ctrl_read("two cycles after");
    case_run(1'b0, 1'b0);
    case_end();

    case_begin("halfword write at offset 2, FRAMES1 clear, CTRL read");
    ctrl_set(1'b1);
    op_clear();
    ctrl_write(2'd2, 3'd1, 1'b0);
    domain_op(1'b1, REG_FRAMES + 12'h4, 3'd2);
    ctrl_read("after the clear");
    ctrl_read("two cycles after");
    case_run(1'b0, 1'b0);
    case_end();

    case_begin("word write, CORES clear, byte write at offset 1");
    ctrl_set(1'b1);
    op_clear();
    ctrl_write(2'd0, 3'd2, 1'b0);
    domain_op(1'b1, REG_CORES + 12'h2, 3'd1);
    ctrl_write(2'd1, 3'd0, 1'b1);
    ctrl_read("in the next cycle");
    ctrl_read("two cycles after");
    case_run(1'b0, 1'b0);
    case_end();

    // First cycle after hresetn, from enable 0 so that the reset value shows
    note("revision: CTRL writes in the first hclk cycle after hresetn");
    for (int shape = 0; shape < 7; shape++) begin
      case_begin({shape_name(shape_offset[shape], shape_size[shape]),
                  " with hwdata[0]=0 in the first cycle after hresetn"});
      ctrl_set(1'b0);
      op_clear();
      enable_model = 1'b1;
      ctrl_write(shape_offset[shape], shape_size[shape], 1'b0);
      ctrl_read("in the next cycle");
      ctrl_read("two cycles after");
      case_run(1'b1, 1'b0);
      case_end();
    end

    case_begin("byte writes at offsets 3 and 0 in the first cycles after hresetn");
    ctrl_set(1'b0);
    op_clear();
    enable_model = 1'b1;
    ctrl_write(2'd3, 3'd0, 1'b0);
    ctrl_write(2'd0, 3'd0, 1'b0);
    ctrl_read("in the next cycle");
    ctrl_read("two cycles after");
    case_run(1'b1, 1'b0);
    case_end();

    case_begin("halfword write at offset 0 and byte write at offset 3 in the first cycles after hresetn");
    ctrl_set(1'b0);
    op_clear();
    enable_model = 1'b1;
    ctrl_write(2'd0, 3'd1, 1'b0);
    ctrl_write(2'd3, 3'd0, 1'b1);
    ctrl_read("in the next cycle");
    ctrl_read("two cycles after");
    case_run(1'b1, 1'b0);
    case_end();

    case_begin("byte write at offset 1 in the first cycle after hresetn, idle cycles, word write");
    ctrl_set(1'b0);
    op_clear();
    enable_model = 1'b1;
    ctrl_write(2'd1, 3'd0, 1'b0);
    case_run(1'b1, 1'b0);
    repeat (2) @(posedge hclk);
    op_clear();
    ctrl_read("after the idle cycles");
    ctrl_write_read(2'd0, 3'd2, 1'b0);
    case_run(1'b0, 1'b0);
    case_end();

    case_begin("CORES read in the first cycle after hresetn, then byte write at offset 2");
    ctrl_set(1'b0);
    op_clear();
    enable_model = 1'b1;
    domain_op(1'b0, REG_CORES, 3'd2);
    ctrl_write(2'd2, 3'd0, 1'b0);
    ctrl_read("in the next cycle");
    ctrl_read("two cycles after");
    case_run(1'b1, 1'b0);
    case_end();

    case_begin("byte write at offset 0 in the first cycle after hresetn, FRAMES3 clear, halfword at offset 2");
    ctrl_set(1'b0);
    op_clear();
    enable_model = 1'b1;
    ctrl_write(2'd0, 3'd0, 1'b0);
    domain_op(1'b1, REG_FRAMES + 12'hD, 3'd0);
    ctrl_write(2'd2, 3'd1, 1'b1);
    ctrl_read("in the next cycle");
    ctrl_read("two cycles after");
    case_run(1'b1, 1'b0);
    case_end();

    // Narrow clears, the first in the first cycle after hresetn
    note("revision: narrow writes clear RC registers");
    ctrl_set(1'b1);
    for (int n = 0; n < 8; n++) begin
      push_random_event(0);
    end
    wait_drain("revision");
    clear_addr = '{REG_EVENTS + 12'h2, REG_FRAMES + 12'h3, REG_FRAMES + 12'h5, REG_FRAMES + 12'h8,
                   REG_FRAMES + 12'hC};
    clear_size = '{3'd1, 3'd0, 3'd0, 3'd1, 3'd0};
    for (int r = 0; r < 6; r++) begin
      word_addr = (r == 0) ? REG_CORES : {clear_addr[r - 1][11:2], 2'b00};
      void'(expected_counter(word_addr, value));
      if (value == 32'h0) begin
        fail($sformatf("revision: traffic left %s at 0", counter_name(word_addr)));
      end
    end

    case_begin("byte write at offset 2 of CORES in the first cycle after hresetn");
    op_clear();
    enable_model = 1'b1;
    domain_op(1'b1, REG_CORES + 12'h2, 3'd0);
    counter_read(REG_CORES, "in the next cycle");
    counter_read(REG_EVENTS, "after the CORES clear");
    ctrl_read("after the CORES clear");
    case_run(1'b1, 1'b0);
    case_end();

    for (int r = 0; r < 5; r++) begin
      word_addr = {clear_addr[r][11:2], 2'b00};
      case_begin($sformatf("%s of %s", shape_name(clear_addr[r][1:0], clear_size[r]), counter_name(word_addr)));
      op_clear();
      domain_op(1'b1, clear_addr[r], clear_size[r]);
      counter_read(word_addr, "in the next cycle");
      if (r < 4) begin
        counter_read({clear_addr[r + 1][11:2], 2'b00}, {"after the ", counter_name(word_addr), " clear"});
      end
      case_run(1'b0, 1'b0);
      case_end();
    end

    // Traffic, then each reset alone
    note("revision: narrow CTRL writes during traffic");
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    gap_percent = 10;
    start_feeding(0);
    wait_ns(300.0);
    case_begin("narrow writes with hwdata[0]=0 during traffic");
    ctrl_set(1'b1);
    op_clear();
    ctrl_write_read(2'd1, 3'd0, 1'b0);
    ctrl_write_read(2'd2, 3'd1, 1'b0);
    domain_op(1'b0, REG_CORES, 3'd2);
    ctrl_write_read(2'd3, 3'd0, 1'b0);
    ctrl_write_read(2'd2, 3'd0, 1'b0);
    case_run(1'b0, 1'b0);
    case_end();
    expect_intake("narrow writes during traffic");

    note("revision: CTRL writes while the core domain is in reset");
    wait_mid_event();
    core_reset_assert();
    repeat (4) @(posedge hclk);
    expect_status(32'h1, "revision: core reset");
    case_begin("CTRL writes during a core reset");
    ctrl_set(1'b1);
    op_clear();
    ctrl_write_read(2'd3, 3'd0, 1'b0);
    ctrl_write_read(2'd0, 3'd0, 1'b0);
    domain_op(1'b1, REG_CORES + 12'h1, 3'd0);
    ctrl_write_read(2'd2, 3'd1, 1'b1);
    ctrl_write_read(2'd0, 3'd1, 1'b1);
    ctrl_write_read(2'd1, 3'd0, 1'b0);
    ctrl_write_read(2'd0, 3'd2, 1'b1);
    case_run(1'b0, 1'b1);
    case_end();
    repeat (2) @(posedge hclk);
    core_reset_release();
    repeat (6) @(posedge hclk);
    expect_status(32'h0, "revision: after core reset");
    case_begin("byte write at offset 2 with hwdata[0]=0 after a core reset");
    ctrl_set(1'b1);
    op_clear();
    ctrl_write(2'd2, 3'd0, 1'b0);
    ctrl_read("in the next cycle");
    ctrl_read("two cycles after");
    case_run(1'b0, 1'b0);
    case_end();
    expect_intake("byte write at offset 2 after a core reset");

    note("revision: CTRL writes while the word domain is in reset");
    @(negedge word_clk);
    word_reset_assert();
    repeat (4) @(posedge hclk);
    expect_status(32'h2, "revision: word reset");
    case_begin("CTRL writes during a word reset");
    ctrl_set(1'b1);
    op_clear();
    ctrl_write_read(2'd2, 3'd1, 1'b0);
    domain_op(1'b1, REG_FRAMES + 12'hB, 3'd0);
    ctrl_read("after the FRAMES2 clear");
    ctrl_write_read(2'd0, 3'd0, 1'b0);
    ctrl_write_read(2'd1, 3'd0, 1'b1);
    ctrl_write_read(2'd0, 3'd1, 1'b1);
    ctrl_write_read(2'd3, 3'd0, 1'b0);
    ctrl_write_read(2'd0, 3'd2, 1'b1);
    case_run(1'b0, 1'b1);
    case_end();
    wait_word(4);
    word_reset_release();
    case_begin("byte write at offset 3 with hwdata[0]=0 after a word reset");
    ctrl_set(1'b1);
    op_clear();
    ctrl_write(2'd3, 3'd0, 1'b0);
    ctrl_read("in the next cycle");
    ctrl_read("two cycles after");
    case_run(1'b0, 1'b0);
    case_end();
    expect_intake("byte write at offset 3 after a word reset");

    note("revision: CTRL writes around hresetn during traffic");
    case_begin("halfword write at offset 2 with hwdata[0]=0 before hresetn");
    ctrl_set(1'b1);
    op_clear();
    ctrl_write(2'd2, 3'd1, 1'b0);
    ctrl_read("in the next cycle");
    case_run(1'b0, 1'b0);
    case_end();
    hreset_pulse();
    case_begin("byte write at offset 1 with hwdata[0]=0 in the first cycle after hresetn during traffic");
    op_clear();
    enable_model = 1'b1;
    ctrl_write(2'd1, 3'd0, 1'b0);
    ctrl_read("in the next cycle");
    domain_op(1'b0, REG_CORES, 3'd2);
    ctrl_read("after a CORES read");
    case_run(1'b1, 1'b0);
    case_end();
    expect_intake("byte write at offset 1 after hresetn");

    // Drain with the intake on whatever the cases left
    stop_feeding();
    ready_mode = READY_ALL;
    reg_write(REG_CTRL, 32'h1, waits);
    enable_model = 1'b1;
    wait_drain("revision");
    check_counters("revision");
    note($sformatf("revision: %0d cases, %0d differ", cases_run, cases_differ));
  endtask

  // Hold events in the banks and the index, then drain them in test mode.
  // With the output stalled the builder holds events 0 and 1, the prefetch
  // queue the next 24 and the index macro the rest. Finishing event 0 moves
  // event 26 from the macro into the prefetch queue, so that entry is the
  // macro's last output when test_mode rises.
  task automatic test_testmode();
    int held_events;
    int repeated;
    int first_frames;
    int stored_total;
    int expected_total;
    int delivered;
    int stranded;
    int differ;
    int as_stored;
    int first_as_stored;
    int quiet;
    int waited;
    int lane;
    longint moved_start;
    longint moved_last;
    bit [63:0] stored[$];
    bit [63:0] seen[$];

    held_events = 50;
    repeated = PREFETCH_DEPTH + 2;
    ready_mode = READY_NONE;
    gap_percent = 0;
    hold_offers = 1'b0;
    capture = 1'b1;
    moved_start = frames_moved;

    // Fill the banks and the index with the output stalled. Events 0 and 1
    // are longer than the 32 frames the FIFOs take, so the builder stops
    // inside them. Event 26 has shorter parts than every later event, so an
    // index read in test mode shows in the number of frames delivered.
    note($sformatf("testmode: %0d events of full cores with the output stalled", held_events));
    for (int n = 0; n < held_events; n++) begin
      if (n < 2) begin
        push_event(6, KIND_FULL, 0);
      end else if (n == repeated) begin
        push_event(1, KIND_FULL, 0);
      end else begin
        push_event($urandom_range(2, 5), KIND_FULL, 0);
      end
    end
    for (waited = 0; waited < 5000 && (offer_q.size() > 0 || current_valid); waited++) begin
      @(posedge core_clk);
    end
    if (offer_q.size() > 0 || current_valid) begin
      fail("testmode: the intake stopped before every event was taken");
      stop_run();
    end
    wait_core(300);
    if (expq.size() != held_events || frames_moved != moved_start) begin
      fail($sformatf("testmode: %0d events held and %0d frames delivered with the output stalled", expq.size(),
                     frames_moved - moved_start));
      stop_run();
    end

    // Let the lanes take just enough for the builder to finish event 0
    first_frames = expq[0].frames.size();
    for (int n = 0; n < first_frames - 4 * FIFO_DEPTH; n++) begin
      lane_budget[(stream_lane + n) % 4]++;
    end
    ready_mode = READY_BUDGET;
    for (waited = 0; waited < 200 && lane_budget.sum() > 0; waited++) begin
      @(posedge word_clk);
    end
    ready_mode = READY_NONE;
    if (lane_budget.sum() > 0) begin
      fail("testmode: the lanes did not deliver the start of event 0");
      stop_run();
    end
    wait_core(200);
    note($sformatf("testmode: event 0 read whole (%0d frames), event %0d's entry last out of the index macro",
                   first_frames, repeated));

    // Raise test_mode and drain
    @(negedge core_clk);
    test_mode = 1'b1;
    note("testmode: test_mode high, receivers ready");
    wait_core(20);
    ready_mode = READY_ALL;

    foreach (expq[j]) begin
      foreach (expq[j].frames[i]) begin
        stored.push_back(expq[j].frames[i]);
      end
    end
    stored_total = stored.size();
    expected_total = 0;
    foreach (expq[j]) begin
      expected_total += expq[(j <= repeated) ? j : repeated].frames.size();
    end

    // Stop at 200 quiet word cycles. A stall or a runaway output ends this
    // phase, not the run.
    quiet = 0;
    moved_last = frames_moved;
    for (waited = 0; waited < 4000 && quiet < 200; waited++) begin
      @(posedge word_clk);
      if (frames_moved != moved_last) begin
        moved_last = frames_moved;
        quiet = 0;
      end else begin
        quiet++;
      end
      if (frames_moved - moved_start > stored_total + 256) begin
        break;
      end
    end
    if (quiet < 200) begin
      fail($sformatf("testmode: lanes still busy after %0d word cycles, %0d frames delivered", waited,
                     frames_moved - moved_start));
    end

    // Put the captured frames in stream order
    lane = stream_lane;
    while (capture_q[lane].size() > 0) begin
      seen.push_back(capture_q[lane].pop_front());
      lane = (lane + 1) % 4;
    end
    stranded = 0;
    for (int i = 0; i < 4; i++) begin
      stranded += capture_q[i].size();
      capture_q[i].delete();
    end
    capture = 1'b0;
    delivered = seen.size() + stranded;
    note($sformatf("testmode: %0d frames delivered, %0d stored", delivered, stored_total));

    // Check event 0, which was read before test_mode rose
    differ = 0;
    for (int n = 0; n < first_frames; n++) begin
      if (n >= seen.size() || seen[n] != stored[n]) begin
        differ++;
      end
    end
    if (differ > 0) begin
      fail($sformatf("testmode: %0d of the %0d frames read before test_mode rose are not as stored", differ,
                     first_frames));
    end else begin
      note($sformatf("testmode: the %0d frames read before test_mode rose are as stored", first_frames));
    end

    // Check that no later frame came out of a bank
    as_stored = 0;
    first_as_stored = -1;
    for (int n = first_frames; n < seen.size() && n < stored_total; n++) begin
      if (seen[n] == stored[n]) begin
        as_stored++;
        if (first_as_stored < 0) begin
          first_as_stored = n;
        end
      end
    end
    if (as_stored > 0) begin
      fail($sformatf("testmode: %0d frames after event 0 delivered as stored, first at stream frame %0d (%016x)",
                     as_stored, first_as_stored, seen[first_as_stored]));
    end else begin
      note("testmode: no frame after event 0 is delivered as stored");
    end

    // Check that the events after the prefetch queue repeat the entry of event 26
    if (delivered != expected_total) begin
      fail($sformatf("testmode: %0d frames delivered, expected %0d with the parts of event %0d for events %0d to %0d",
                     delivered, expected_total, repeated, repeated + 1, held_events - 1));
    end else begin
      note($sformatf("testmode: events %0d to %0d took the parts of event %0d, %0d frames in all", repeated + 1,
                     held_events - 1, repeated, expected_total));
    end
    expq.delete();

    // Release a core reset with test_mode high
    note("testmode: core reset with test_mode high");
    ready_earliest = 2;
    ready_latest = 2;
    @(negedge core_clk);
    core_reset_assert();
    repeat (6) @(posedge hclk);
    core_reset_release();
    for (waited = 0; waited < 20 && ready_watch; waited++) begin
      @(posedge core_clk);
    end
    ready_earliest = 3;
    ready_latest = 8;
    wait_core(20);

    // Lower test_mode and reset both domains
    @(negedge core_clk);
    test_mode = 1'b0;
    note("testmode: test_mode low, core and word resets");
    wait_core(20);
    @(negedge core_clk);
    core_reset_assert();
    repeat (6) @(posedge hclk);
    core_reset_release();
    repeat (6) @(posedge hclk);
    expect_status(32'h0, "after core reset");
    word_reset_pulse(6);
    repeat (6) @(posedge hclk);
    expect_status(32'h0, "after word reset");

    // Send fresh events through the banks and the index
    note("testmode: fresh events, output stalled and then random");
    ready_mode = READY_NONE;
    push_event(6, KIND_FULL, 0);
    for (int n = 0; n < 40; n++) begin
      push_event(1, KIND_SPARSE, 0);
    end
    for (int n = 0; n < 10; n++) begin
      push_random_event(0);
    end
    wait_ns(400.0);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_drain("testmode");
    ready_mode = READY_ALL;
    check_counters("testmode");
  endtask

  // Resets at the edges of the clocks, with receivers and matrix that
  // share the block's resets
  task automatic test_reset_edges();
    real offset;
    string label;
    error_limit = 1000;
    shared_resets = 1'b1;
    ready_mode = READY_ALL;
    gap_percent = 0;
    hold_offers = 1'b0;
    note("reset_edges: receivers and matrix held in reset with the block");
    start_feeding(0);
    wait_ns(600.0);

    // Word resets 300 ps before a word_clk edge
    note("reset_edges: word_rst_n falls 300 ps before a word_clk edge, receivers ready");
    for (int n = 0; n < 6; n++) begin
      wait_ns(real'($urandom_range(120, 450)));
      word_reset_before_edge($urandom_range(2, 8));
    end
    stop_feeding();
    wait_drain("word resets at an edge");
    check_counters("word resets at an edge");

    // Core resets 300 ps before a word_clk edge
    note("reset_edges: core_rst_n falls 300 ps before a word_clk edge, receivers ready");
    start_feeding(0);
    for (int n = 0; n < 4; n++) begin
      wait_ns(real'($urandom_range(300, 600)));
      core_reset_before_word_edge();
    end
    wait_ns(300.0);
    stop_feeding();
    wait_drain("core resets at an edge");
    check_counters("core resets at an edge");

    // First core offered as the core reset falls
    note("reset_edges: core_rst_n falls 300 ps before a core_clk edge with a first core offered");
    start_feeding(0);
    for (int n = 0; n < 4; n++) begin
      wait_ns(real'($urandom_range(200, 500)));
      core_reset_on_offer();
    end

    // Short core resets, each followed by new events
    note("reset_edges: core_rst_n low for half a core cycle between two edges");
    for (int n = 0; n < 20; n++) begin
      wait_ns(real'($urandom_range(100, 350)));
      label = $sformatf("short core reset %0d", n + 1);
      note(label);
      core_reset_short();
      expect_events(label, 3);
    end

    // Short word resets, each followed by new events
    note("reset_edges: word_rst_n low for less than a word cycle between two edges");
    for (int n = 0; n < 20; n++) begin
      wait_ns(real'($urandom_range(100, 350)));
      label = $sformatf("short word reset %0d", n + 1);
      note(label);
      word_reset_short();
      expect_events(label, 3);
    end

    // Word resets at offsets across the core cycle
    note("reset_edges: word_rst_n falls at offsets across the core cycle");
    for (int n = 0; n < 8; n++) begin
      wait_ns(real'($urandom_range(100, 350)));
      offset = (real'(n) + real'($urandom_range(100, 900)) / 1000.0) * 2.0 * core_half_ns / 8.0;
      note($sformatf("word reset %0.3f ns after a core_clk edge", offset));
      word_reset_in_core_cycle(offset, $urandom_range(1, 4));
    end
    wait_ns(300.0);
    stop_feeding();
    wait_drain("reset_edges");
    check_counters("reset_edges");
  endtask

  // Drain and compare the counters between cases
  task automatic spacing_checks(input string label);
    stop_feeding();
    wait_drain(label);
    check_counters(label);
    start_feeding(0);
  endtask

  // Resets that follow each other closely, in both domains
  task automatic test_reset_spacing();
    real high;
    real first_width;
    real second_width;
    real second_fall;
    bit word_first;
    string label;
    error_limit = 1000;
    shared_resets = 1'b1;
    ready_mode = READY_ALL;
    gap_percent = 0;
    hold_offers = 1'b0;
    note("reset_spacing: receivers and matrix held in reset with the block");
    start_feeding(0);
    wait_ns(500.0);

    // Two one-cycle word resets with events in flight
    note("reset_spacing: word_rst_n low for one word cycle twice, 4 to 9 word cycles apart");
    for (int round = 0; round < 3; round++) begin
      for (int spacing = 4; spacing <= 9; spacing++) begin
        wait_ns(real'($urandom_range(100, 350)));
        random_phase();
        label = $sformatf("word resets %0d word cycles apart", spacing);
        note(label);
        word_reset_twice(2.5, 2.5 * real'(spacing), 2.5);
        expect_events(label, 3);
      end
      spacing_checks($sformatf("word resets apart, round %0d", round + 1));
    end

    // A word reset shortly after a core reset
    note("reset_spacing: core_rst_n low for 3 core cycles, word_rst_n low for 6 word cycles from 6 to 7 after it");
    for (int round = 0; round < 2; round++) begin
      wait_ns(real'($urandom_range(100, 350)));
      random_phase();
      second_fall = 2.5 * (6.0 + real'($urandom_range(1000)) / 1000.0);
      label = $sformatf("word reset %0.3f ns after a core reset", second_fall);
      note(label);
      reset_pair(second_fall, 15.0, 0.0, 6.0 * core_half_ns);
      expect_events(label, 3);
      spacing_checks(label);
    end

    // Two long word resets with a short gap
    note("reset_spacing: word_rst_n low for 4.5 word cycles twice, high for 1.25 to 2 between");
    for (int round = 0; round < 2; round++) begin
      wait_ns(real'($urandom_range(100, 350)));
      random_phase();
      high = 2.5 * (1.25 + real'($urandom_range(750)) / 1000.0);
      label = $sformatf("word resets of 11.25 ns, %0.3f ns high between", high);
      note(label);
      word_reset_twice(11.25, 11.25 + high, 11.25);
      expect_events(label, 3);
      spacing_checks(label);
    end

    // Other spacings and orders of word and core resets
    note("reset_spacing: word and core resets in random order, overlapping or back to back");
    for (int n = 0; n < 12; n++) begin
      wait_ns(real'($urandom_range(100, 350)));
      random_phase();
      word_first = $urandom_range(1);
      first_width = real'($urandom_range(400, word_first ? 20000 : 9000)) / 1000.0;
      second_width = real'($urandom_range(400, word_first ? 9000 : 20000)) / 1000.0;
      case ($urandom_range(2))
        0: second_fall = first_width * real'($urandom_range(1000)) / 1000.0;
        1: second_fall = first_width + real'($urandom_range(600)) / 1000.0 - 0.3;
        default: second_fall = first_width + real'($urandom_range(25000)) / 1000.0;
      endcase
      if (second_fall < 0.0) begin
        second_fall = 0.0;
      end
      if (word_first) begin
        label = $sformatf("word reset %0.3f ns, core reset %0.3f ns falling %0.3f ns after it", first_width,
                          second_width, second_fall);
        note(label);
        reset_pair(0.0, first_width, second_fall, second_width);
      end else begin
        label = $sformatf("core reset %0.3f ns, word reset %0.3f ns falling %0.3f ns after it", first_width,
                          second_width, second_fall);
        note(label);
        reset_pair(second_fall, second_width, 0.0, first_width);
      end
      expect_events(label, 3);
      if (n == 3 || n == 7) begin
        spacing_checks($sformatf("random resets %0d to %0d", n - 2, n + 1));
      end
    end
    stop_feeding();
    wait_drain("reset_spacing");
    check_counters("reset_spacing");
  endtask

  // Flush after a reset: events that reach the port after a reset fell
  // have issued nothing, so they must come out whole, and DISCARDED must
  // not count them. The specification's Resets of one domain alone and
  // Output FIFO sections, and the interface document's Output lanes.

  // Wait until every event has left, and hold the next offers back
  task automatic flush_idle(input string label);
    wait_drain(label);
    hold_offers = 1'b1;
  endtask

  // Queue one-core events, offer them from now on, and wait for them whole
  task automatic offer_events(input string label, input int count);
    for (int n = 0; n < count; n++) begin
      push_event(1, KIND_SPARSE, 0);
    end
    hold_offers = 1'b0;
    expect_events(label, count);
    hold_offers = 1'b1;
  endtask

  task automatic flush_setup(input string name);
    error_limit = 1000;
    shared_resets = 1'b0;
    ready_mode = READY_ALL;
    gap_percent = 0;
    hold_offers = 1'b1;
    note($sformatf("%s: word clock %0.3f ns, core clock %0.4f ns", name, 2.0 * word_half_ns, 2.0 * core_half_ns));
    offer_events($sformatf("%s: events before the first case", name), 4);
  endtask

  // One word reset with the block idle, then four events offered as soon as
  // it has risen; then word resets during traffic
  task automatic flush_single(input int idle_cases, input int traffic_cases);
    real width;
    real word_ns;
    string label;
    word_ns = 2.0 * word_half_ns;
    flush_setup("flush_single");
    for (int n = 0; n < idle_cases; n++) begin
      flush_idle("flush_single");
      @(posedge word_clk);
      #(word_ns * (real'(n % 8) + real'($urandom_range(50, 950)) / 1000.0) / 8.0);
      case (n / 8)
        0: width = 2.3;
        1: width = word_ns * real'($urandom_range(120, 880)) / 1000.0;
        default: width = word_ns * real'($urandom_range(1000, 5000)) / 1000.0;
      endcase
      label = $sformatf("flush_single: word reset of %0.3f ns with the block idle, events after it", width);
      note(label);
      word_reset_for(width);
      offer_events(label, 4);
      if (n % 8 == 7) begin
        flush_idle("flush_single");
        check_counters($sformatf("flush_single, cases %0d to %0d", n - 6, n + 1));
      end
    end

    // The same with traffic: no event that reached the port after the
    // reset fell may be missing
    note("flush_single: word resets during traffic");
    hold_offers = 1'b0;
    start_feeding(2);
    for (int n = 0; n < traffic_cases; n++) begin
      wait_ns(real'($urandom_range(100, 300)));
      random_phase();
      width = word_ns * real'($urandom_range(120, 3000)) / 1000.0;
      label = $sformatf("flush_single: word reset of %0.3f ns during traffic", width);
      note(label);
      word_reset_for(width);
      expect_events(label, 4);
    end
    stop_feeding();
    flush_idle("flush_single");
    check_counters("flush_single");
  endtask

  // A second reset just as the read sides ask for the flush after the
  // first, then four events offered after both
  task automatic flush_pair(input string name, input bit core_first, input int cases);
    real word_ns;
    real spacing;
    string label;
    word_ns = 2.0 * word_half_ns;
    for (int n = 0; n < cases; n++) begin
      flush_idle(name);
      random_phase();
      spacing = word_ns * (2.0 + 4.0 * (real'(n) + real'($urandom_range(1000)) / 1000.0) / real'(cases));
      if (core_first) begin
        label = $sformatf("%s: core reset of 3 ns, word reset of 2.5 ns %0.3f ns after it rose", name, spacing);
        note(label);
        core_reset_for(3.0);
      end else begin
        label = $sformatf("%s: word resets of 2.5 ns, the second %0.3f ns after the first rose", name, spacing);
        note(label);
        word_reset_for(2.5);
      end
      #(spacing);
      word_reset_for(2.5);
      offer_events(label, 4);
      if (n % 8 == 7) begin
        flush_idle(name);
        check_counters($sformatf("%s, cases %0d to %0d", name, n - 6, n + 1));
      end
    end
    flush_idle(name);
    check_counters(name);
  endtask

  task automatic test_flush_single();
    flush_single(24, 12);
  endtask

  task automatic test_flush_double();
    flush_setup("flush_double");
    flush_pair("flush_double", 1'b0, 24);
  endtask

  task automatic test_flush_core_word();
    flush_setup("flush_core_word");
    flush_pair("flush_core_word", 1'b1, 24);
  endtask

  // The three flush tests at the rated clocks, then with word_clk, core_clk
  // and both at 10 ns, the slowest that the specification allows. Each
  // clock changes while the block is idle.
  task automatic test_flush();
    real rated_core;
    real rated_word;
    rated_core = core_half_ns;
    rated_word = word_half_ns;
    for (int setting = 0; setting < 4; setting++) begin
      wait_drain("flush");
      core_half_ns = (setting >= 2) ? 5.0 : rated_core;
      word_half_ns = (setting == 1 || setting == 3) ? 5.0 : rated_word;
      wait_word(8);
      wait_core(8);
      watchdog_start = $realtime;
      flush_single((setting == 0) ? 16 : 8, (setting == 0) ? 8 : 4);
      flush_setup("flush_double");
      flush_pair("flush_double", 1'b0, (setting == 0) ? 16 : 8);
      flush_setup("flush_core_word");
      flush_pair("flush_core_word", 1'b1, (setting == 0) ? 16 : 8);
    end
    wait_drain("flush");
    core_half_ns = rated_core;
    word_half_ns = rated_word;
  endtask

  // Main

  string test_name;
  string test_next;
  string test_rest;
  int code;
  bit test_done[13];
  int unsigned seed;
  real period_ns;

  // Each test runs in a process of its own, started by the main process once
  // the block is out of reset, so that the simulator builds each test as a
  // function of its own rather than one function for the whole bench. The
  // test sits inside an if, which keeps the simulator from splitting it at
  // a fork.
  int run_code = -1;
  bit test_finished = 1'b0;

  function automatic int test_code(string name);
    case (name)
      "workload": return 0;
      "ready": return 1;
      "limits": return 2;
      "resets": return 3;
      "registers": return 4;
      "revision": return 5;
      "testmode": return 6;
      "reset_edges": return 7;
      "reset_spacing": return 8;
      "flush_single": return 9;
      "flush_double": return 10;
      "flush_core_word": return 11;
      "flush": return 12;
      default: return -1;
    endcase
  endfunction

  initial begin
    wait (run_code == 0);
    if (run_code == 0) begin
      test_workload();
    end
    test_finished = 1'b1;
  end

  initial begin
    wait (run_code == 1);
    if (run_code == 1) begin
      test_ready();
    end
    test_finished = 1'b1;
  end

  initial begin
    wait (run_code == 2);
    if (run_code == 2) begin
      test_limits();
    end
    test_finished = 1'b1;
  end

  initial begin
    wait (run_code == 3);
    if (run_code == 3) begin
      test_resets();
    end
    test_finished = 1'b1;
  end

  initial begin
    wait (run_code == 4);
    if (run_code == 4) begin
      test_registers();
    end
    test_finished = 1'b1;
  end

  initial begin
    wait (run_code == 5);
    if (run_code == 5) begin
      test_revision();
    end
    test_finished = 1'b1;
  end

  initial begin
    wait (run_code == 6);
    if (run_code == 6) begin
      test_testmode();
    end
    test_finished = 1'b1;
  end

  initial begin
    wait (run_code == 7);
    if (run_code == 7) begin
      test_reset_edges();
    end
    test_finished = 1'b1;
  end

  initial begin
    wait (run_code == 8);
    if (run_code == 8) begin
      test_reset_spacing();
    end
    test_finished = 1'b1;
  end

  initial begin
    wait (run_code == 9);
    if (run_code == 9) begin
      test_flush_single();
    end
    test_finished = 1'b1;
  end

  initial begin
    wait (run_code == 10);
    if (run_code == 10) begin
      test_flush_double();
    end
    test_finished = 1'b1;
  end

  initial begin
    wait (run_code == 11);
    if (run_code == 11) begin
      test_flush_core_word();
    end
    test_finished = 1'b1;
  end

  initial begin
    wait (run_code == 12);
    if (run_code == 12) begin
      test_flush();
    end
    test_finished = 1'b1;
  end


  // Run time limit: 60 us for each test of the run, and for each clock
  // setting of the flush test
  initial begin
    forever begin
      #1000.0;
      if ($realtime - watchdog_start > 60000.0) begin
        fail("watchdog: a test did not finish in 60 us");
        stop_run();
      end
    end
  end

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_main[lane] = new(1'b0);
      lane_alt[lane] = new(1'b1);
      lane_alloc_total[lane] = 0;
      cnt_frames[lane] = 0;
      lane_pattern[lane] = 0;
      lane_budget[lane] = 0;
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_half_ns = period_ns / 2.0;
    end
    // Slower clocks for some runs: the sign-off runner adds +period_ns last
    if ($value$plusargs("core_period_ns=%f", period_ns)) begin
      core_half_ns = period_ns / 2.0;
    end
    if ($value$plusargs("word_period_ns=%f", period_ns)) begin
      word_half_ns = period_ns / 2.0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    note($sformatf("run %s, seed %0d, core clock %0.4f ns, word clock %0.3f ns", test_name, seed,
                   2.0 * core_half_ns, 2.0 * word_half_ns));

    self_test();
    initial_reset();
    // A run may name several tests, separated by commas, which run in turn
    test_rest = test_name;
    while (test_rest.len() > 0) begin
      test_next = test_rest;
      test_rest = "";
      for (int i = 0; i < test_next.len(); i++) begin
        if (test_next[i] == ",") begin
          test_rest = test_next.substr(i + 1, test_next.len() - 1);
          test_next = test_next.substr(0, i - 1);
          break;
        end
      end
      code = test_code(test_next);
      if (code < 0 || test_done[code]) begin
        fail($sformatf("unknown or repeated test %s", test_next));
        break;
      end
      test_done[code] = 1'b1;
      note($sformatf("test %s", test_next));
      watchdog_start = $realtime;
      test_finished = 1'b0;
      run_code = code;
      wait (test_finished);
    end

    if (decode_failures != 0) begin
      fail($sformatf("%0d reference parts did not decode", decode_failures));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
