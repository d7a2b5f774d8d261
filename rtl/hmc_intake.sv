// Matrix intake and quarter dispatch

module hmc_intake #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ready_rst_n,
  input  logic                    scan_en,

  input  logic                    mx_valid,
  output logic                    mx_ready,
  input  logic [63:0]             mx_hitmap,
  input  logic [255:0]            mx_tot,
  input  logic [13:0]             mx_addr,
  input  logic [7:0]              mx_tag,
  input  logic                    mx_first,
  input  logic                    mx_last,

  input  logic                    enable,
  input  logic [LANES-1:0][10:0]  lane_fill,
  input  logic [LANES-1:0][3:0]   write_buffer_free,
  input  logic                    event_freed,

  output logic [LANES-1:0]        quarter_valid,
  output logic [LANES-1:0][13:0]  quarter_addr,
  output logic [LANES-1:0][1:0]   quarter_index,
  output logic [LANES-1:0][15:0]  quarter_hits,
  output logic [LANES-1:0][63:0]  quarter_tot,
  output logic [7:0]              event_tag,
  output logic                    event_end,

  output logic                    core_taken,
  output logic                    event_taken,
  output logic                    stall_cycle,
  output logic                    tag_error
);

  // Port registers
  logic         transfer;
  logic         port_clk;
  logic         port_valid;
  logic [63:0]  port_hitmap;
  logic [255:0] port_tot;
  logic [13:0]  port_addr;
  logic [7:0]   port_tag;
  logic         port_first;
  logic         port_last;

  assign transfer = mx_valid & mx_ready;

  hmc_clock_gate port_gate (
    .clk       (clk),
    .enable    (transfer),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_hitmap <= mx_hitmap;
    port_tot <= mx_tot;
    port_addr <= mx_addr;
    port_tag <= mx_tag;
    port_first <= mx_first;
    port_last <= mx_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      stall_cycle <= 1'b0;
    end else begin
      port_valid <= transfer;
      stall_cycle <= mx_valid & ~mx_ready;
    end
  end

  // Ready conditions
  logic [6:0] outstanding;
  logic       lanes_have_room;

  always_comb begin
    lanes_have_room = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_fill[lane] > 11'd960 || write_buffer_free[lane] < 4'd4) begin
        lanes_have_room = 1'b0;
      end
    end
  end

  // Drop ready with the reset port, ahead of the first reset edge. The gate
  // takes a reset synchronizer of its own, because the domain's reset net
  // is too slow for the port's output budget.
  logic ready_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_held <= 1'b0;
    end else begin
      ready_held <= enable & lanes_have_room & (outstanding < 7'd56);
    end
  end

  assign mx_ready = ready_held & ready_rst_n;

  // Discard and event tracking
  logic discarding;
  logic in_event;
  logic tag_known;
  logic accepted;
  logic event_start;
  logic event_close;

  assign accepted = port_valid & (~discarding | port_first);
  assign event_start = accepted & ~in_event;
  assign event_close = accepted & port_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarding <= 1'b1;
      in_event <= 1'b0;
      tag_known <= 1'b0;
      outstanding <= '0;
    end else begin
      if (port_valid & port_first) begin
        discarding <= 1'b0;
      end
      if (accepted) begin
        in_event <= ~port_last;
      end
      if (event_start) begin
        tag_known <= 1'b1;
      end
      outstanding <= outstanding + 7'(event_close) - 7'(event_freed);
    end
  end

  // Event tag, held from the first core of the event
  always_ff @(posedge clk) begin
    if (event_start) begin
      event_tag <= port_tag;
    end
  end

  // Quarter to lane assignment
  logic [3:0]            quarter_hit;
  logic [3:0][1:0]       quarter_rank;
  logic [2:0]            hit_count;
  logic [LANES-1:0][3:0] lane_select;
  logic [LANES-1:0]      lane_loaded;
  logic [1:0]            lane_pointer;

  for (genvar q = 0; q < 4; q++) begin : quarters
    assign quarter_hit[q] = |port_hitmap[16*q +: 16];
  end

  assign quarter_rank[0] = 2'd0;
  assign quarter_rank[1] = 2'(quarter_hit[0]);
  assign quarter_rank[2] = 2'(quarter_hit[0]) + 2'(quarter_hit[1]);
  assign quarter_rank[3] = 2'(quarter_hit[0]) + 2'(quarter_hit[1]) + 2'(quarter_hit[2]);
  assign hit_count = 3'(quarter_rank[3]) + 3'(quarter_hit[3]);

  // Lane takes the quarter whose rank is its distance from the pointer
  for (genvar lane = 0; lane < LANES; lane++) begin : selects
    logic [1:0] distance;

    assign distance = 2'(lane) - lane_pointer;

    for (genvar q = 0; q < 4; q++) begin : quarters
      assign lane_select[lane][q] = quarter_hit[q] & (quarter_rank[q] == distance);
    end

    assign lane_loaded[lane] = accepted & (3'(distance) < hit_count);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pointer <= '0;
    end else if (accepted) begin
      lane_pointer <= lane_pointer + hit_count[1:0];
    end
  end

  // Core address, shared by the lanes
  logic address_clk;
  logic [13:0] address_out;

  hmc_clock_gate address_gate (
    .clk       (clk),
    .enable    (accepted),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_out <= port_addr;
  end

  // Lane outputs
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic        lane_clk;
    logic [1:0]  lane_index;
    logic [15:0] lane_hits;
    logic [63:0] lane_tot;
    logic [1:0]  index_out;
    logic [15:0] hits_out;
    logic [63:0] tot_out;

    always_comb begin
      lane_index = '0;
      lane_hits = '0;
      lane_tot = '0;
      for (int q = 0; q < 4; q++) begin
        if (lane_select[lane][q]) begin
          lane_index = lane_index | 2'(q);
          lane_hits = lane_hits | port_hitmap[16*q +: 16];
          lane_tot = lane_tot | port_tot[64*q +: 64];
        end
      end
    end

    hmc_clock_gate lane_gate (
      .clk       (clk),
      .enable    (lane_loaded[lane]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      index_out <= lane_index;
      hits_out <= lane_hits;
      tot_out <= lane_tot;
    end

    assign quarter_index[lane] = index_out;
    assign quarter_hits[lane] = hits_out;
    assign quarter_tot[lane] = tot_out;
    assign quarter_addr[lane] = address_out;
  end

  // Dispatch flags and counter pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter_valid <= '0;
      event_end <= 1'b0;
      core_taken <= 1'b0;
      event_taken <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      quarter_valid <= lane_loaded;
      event_end <= event_close;
      core_taken <= accepted;
      event_taken <= event_close;
      tag_error <= event_start & tag_known & (port_tag != event_tag + 8'd1);
    end
  end

endmodule
