// AHB-Lite registers and status counters

module hmc_regs (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             hready,
  output logic             hreadyout,
  output logic             hresp,
  output logic [31:0]      hrdata,
  input  logic             core_in_reset,
  input  logic             word_in_reset,
  output logic             enable,

  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             core_taken,
  input  logic             event_taken,
  input  logic             stall_cycle,
  input  logic             tag_error,
  input  logic [3:0]       record_dropped,
  input  logic             event_discarded,
  input  logic [3:0][10:0] lane_fill,

  input  logic             word_clk,
  input  logic             word_rst_n,
  input  logic [3:0]       frame_sent
);

  // Revision B0: the low byte of ID is the revision
  localparam logic [31:0] ID_VALUE = 32'h484D4303;

  assign hresp = 1'b0;

  // Resample the domain reset flags
  // The flags come from reset synchronizers and assert asynchronously to
  // hclk, so they pass through two more flops before any decision uses them.
  logic core_reset_seen;
  logic word_reset_seen;

  hmc_sync core_reset_sync (.clk(hclk), .d(core_in_reset), .q(core_reset_seen));
  hmc_sync word_reset_sync (.clk(hclk), .d(word_in_reset), .q(word_reset_seen));

  // Decode the address phase
  logic take;
  logic select_ctrl;
  logic select_counter;
  logic select_fill;
  logic select_frames;
  logic core_access;
  logic remote;

  assign take = hsel & hready & htrans[1];
  assign select_ctrl = haddr[11:2] == 10'h001;
  assign select_counter = haddr[11:5] == 7'h08 && haddr[4:2] != 3'd7;
  assign select_fill = haddr[11:4] == 8'h12;
  assign select_frames = haddr[11:4] == 8'h20;
  assign core_access = select_counter | select_fill & ~hwrite;
  assign remote = take & (core_access & ~core_reset_seen | select_frames & ~word_reset_seen);

  // Select own read data
  logic        ctrl_write;
  logic [31:0] own_data;

  always_comb begin
    own_data = '0;
    case (haddr[11:2])
      10'h000: own_data = ID_VALUE;
      10'h001: own_data[0] = ctrl_write ? hwdata[0] : enable;
      10'h002: own_data[1:0] = {word_reset_seen, core_reset_seen};
      default: own_data = '0;
    endcase
  end

  // Hold the remote transfer
  logic [3:0] transfer_index;
  logic       transfer_write;
  logic       transfer_word;

  always_ff @(posedge hclk) begin
    if (remote) begin
      transfer_index <= haddr[5:2];
      transfer_write <= hwrite;
      transfer_word <= haddr[9];
    end
  end

  // Track the handshake
  logic        core_request;
  logic        word_request;
  logic        core_acknowledge_seen;
  logic        word_acknowledge_seen;
  logic [31:0] core_hold;
  logic [31:0] word_hold;
  logic        issued;
  logic        target_reset;
  logic        target_acknowledge;
  logic        handshake_idle;
  logic        start;
  logic        finish;

  assign target_reset = transfer_word ? word_reset_seen : core_reset_seen;
  assign target_acknowledge = transfer_word ? word_acknowledge_seen : core_acknowledge_seen;
  assign handshake_idle = ~(core_request | core_acknowledge_seen | word_request | word_acknowledge_seen);
  assign start = hresetn & ~hreadyout & ~issued & handshake_idle & ~target_reset;
  assign finish = target_reset | issued & target_acknowledge;

  // Answer on the bus
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      enable <= 1'b1;
      ctrl_write <= 1'b0;
      hreadyout <= 1'b1;
      hrdata <= '0;
      issued <= 1'b0;
    end else begin
      // CTRL is written only by a transfer that includes byte lane 0
      ctrl_write <= take & hwrite & select_ctrl & (haddr[1:0] == 2'b00);

      if (ctrl_write) begin
        enable <= hwdata[0];
      end

      if (hreadyout) begin
        hrdata <= own_data;
        hreadyout <= ~remote;
      end else if (finish) begin
        hrdata <= target_reset ? '0 : transfer_word ? word_hold : core_hold;
        hreadyout <= 1'b1;
        issued <= 1'b0;
      end else if (start) begin
        issued <= 1'b1;
      end
    end
  end

  // Raise and drop the requests
  // A request ignores hresetn and always runs to its acknowledge. Dropping it
  // early would leave an acknowledge in flight that the next request could
  // take for its own. Only a reset of the far domain ends it.
  logic [3:0] request_index;
  logic       request_write;

  always_ff @(posedge hclk) begin
    if (start) begin
      request_index <= transfer_index;
      request_write <= transfer_write;
    end
  end

  always_ff @(posedge hclk) begin
    if (core_reset_seen) begin
      core_request <= 1'b0;
    end else begin
      core_request <= ~core_acknowledge_seen & (core_request | start & ~transfer_word);
    end
  end

  always_ff @(posedge hclk) begin
    if (word_reset_seen) begin
      word_request <= 1'b0;
    end else begin
      word_request <= ~word_acknowledge_seen & (word_request | start & transfer_word);
    end
  end

  // Acknowledge in the core domain
  // A request still high when the domain leaves reset is stale, so nothing is
  // captured until the request has been seen low once.
  logic core_request_seen;
  logic core_armed;
  logic core_acknowledge;
  logic core_capture;

  hmc_sync core_request_sync (.clk(core_clk), .d(core_request), .q(core_request_seen));
  hmc_sync core_acknowledge_sync (.clk(hclk), .d(core_acknowledge), .q(core_acknowledge_seen));

  assign core_capture = core_request_seen & core_armed & ~core_acknowledge;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_armed <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      core_armed <= core_armed | ~core_request_seen;
      core_acknowledge <= core_request_seen & (core_acknowledge | core_armed);
    end
  end

  // Register the event pulses
  // The pulses come from units spread over the block, so they are registered
  // on arrival to give the long wires a cycle of their own.
  logic [4:0] pulses;
  logic [3:0] dropped;
  logic [2:0] dropped_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pulses <= '0;
      dropped <= '0;
      dropped_count <= '0;
    end else begin
      pulses <= {event_discarded, tag_error, stall_cycle, core_taken, event_taken};
      dropped <= record_dropped;
      dropped_count <= 3'(record_dropped[0]) + 3'(record_dropped[1]) + 3'(record_dropped[2]) + 3'(record_dropped[3]);
    end
  end

  // Count core domain events
  logic [5:0][2:0]  core_increment;
  logic [5:0][31:0] core_count;
  logic [6:0]       core_clear;
  logic [3:0]       cap_flags;

  always_comb begin
    core_increment = '0;
    core_increment[0][0] = pulses[0];
    core_increment[1][0] = pulses[1];
    core_increment[2] = dropped_count;
    core_increment[3][0] = pulses[2];
    core_increment[4][0] = pulses[3];
    core_increment[5][0] = pulses[4];
  end

  for (genvar index = 0; index < 7; index++) begin : core_clears
    assign core_clear[index] = core_capture & request_write & request_index == 4'(index);
  end

  for (genvar index = 0; index < 6; index++) begin : core_counters
    always_ff @(posedge core_clk) begin
      if (!core_rst_n || core_clear[index]) begin
        core_count[index] <= '0;
      end else begin
        core_count[index] <= core_count[index] + 32'(core_increment[index]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || core_clear[6]) begin
      cap_flags <= '0;
    end else begin
      cap_flags <= cap_flags | dropped;
    end
  end

  // Capture the core value
  // The hold register has no reset, so that a read meeting a domain reset
  // never samples it while it changes.
  logic [31:0] core_value;

  always_comb begin
    core_value = '0;
    case (request_index)
      4'd0: core_value = core_count[0];
      4'd1: core_value = core_count[1];
      4'd2: core_value = core_count[2];
      4'd3: core_value = core_count[3];
      4'd4: core_value = core_count[4];
      4'd5: core_value = core_count[5];
      4'd6: core_value[3:0] = cap_flags;
      4'd8: core_value[10:0] = lane_fill[0];
      4'd9: core_value[10:0] = lane_fill[1];
      4'd10: core_value[10:0] = lane_fill[2];
      4'd11: core_value[10:0] = lane_fill[3];
      default: core_value = '0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (core_capture) begin
      core_hold <= core_value;
    end
  end

  // Acknowledge in the word domain
  logic word_request_seen;
  logic word_armed;
  logic word_acknowledge;
  logic word_capture;

  hmc_sync word_request_sync (.clk(word_clk), .d(word_request), .q(word_request_seen));
  hmc_sync word_acknowledge_sync (.clk(hclk), .d(word_acknowledge), .q(word_acknowledge_seen));

  assign word_capture = word_request_seen & word_armed & ~word_acknowledge;

  always_ff @(posedge word_clk) begin
    if (!word_rst_n) begin
      word_armed <= 1'b0;
      word_acknowledge <= 1'b0;
    end else begin
      word_armed <= word_armed | ~word_request_seen;
      word_acknowledge <= word_request_seen & (word_acknowledge | word_armed);
    end
  end

  // Count delivered frames
  logic [3:0][31:0] frames;

  for (genvar lane = 0; lane < 4; lane++) begin : frame_counters
    logic clear;

    assign clear = word_capture & request_write & request_index[1:0] == 2'(lane);

    always_ff @(posedge word_clk) begin
      if (!word_rst_n || clear) begin
        frames[lane] <= '0;
      end else begin
        frames[lane] <= frames[lane] + 32'(frame_sent[lane]);
      end
    end
  end

  // Capture the frame count
  always_ff @(posedge word_clk) begin
    if (word_capture) begin
      word_hold <= frames[request_index[1:0]];
    end
  end

endmodule
