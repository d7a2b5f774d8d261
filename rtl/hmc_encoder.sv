// Quarter-core tree encoder

module hmc_encoder (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          quarter_valid,
  input  logic [13:0]   quarter_addr,
  input  logic [1:0]    quarter_index,
  input  logic [15:0]   quarter_hits,
  input  logic [63:0]   quarter_tot,
  input  logic [7:0]    event_tag,
  input  logic          event_end,

  output logic          record_valid,
  output logic [109:0]  record_data,
  output logic [6:0]    record_length,
  output logic [7:0]    record_tag,
  output logic          record_end
);

  // Node code of two children, left-aligned, with its length
  function automatic logic [1:0] node_code(input logic left_hit, input logic right_hit);
    node_code = {left_hit, left_hit & right_hit};
  endfunction

  function automatic logic [1:0] node_length(input logic left_hit, input logic right_hit);
    node_length = {left_hit, ~left_hit & right_hit};
  endfunction

  // Stage 1: node codes, subtree lengths and ToT slots

  logic [7:0][1:0] pair_code;
  logic [7:0][1:0] pair_length;
  logic [3:0]      half_hit;
  logic [3:0][1:0] half_code;
  logic [3:0][1:0] half_code_length;
  logic [3:0][5:0] half_tree;
  logic [3:0][2:0] half_length;
  logic [1:0]      row_hit;
  logic [1:0][1:0] row_code;
  logic [1:0][1:0] row_code_length;
  logic [3:0][3:0] half_offset;
  logic [1:0][3:0] row_length;
  logic [1:0]      root_code;
  logic [1:0]      root_length;
  logic [4:0]      row1_offset;

  // Code pairs and halves
  for (genvar p = 0; p < 8; p++) begin : pairs
    assign pair_code[p] = node_code(quarter_hits[2*p], quarter_hits[2*p+1]);
    assign pair_length[p] = node_length(quarter_hits[2*p], quarter_hits[2*p+1]);
  end

  for (genvar h = 0; h < 4; h++) begin : halves
    logic [2:0] right_offset;

    assign half_hit[h] = |quarter_hits[4*h +: 4];
    assign half_code[h] = node_code(|quarter_hits[4*h +: 2], |quarter_hits[4*h+2 +: 2]);
    assign half_code_length[h] = node_length(|quarter_hits[4*h +: 2], |quarter_hits[4*h+2 +: 2]);
    assign right_offset = 3'(half_code_length[h]) + 3'(pair_length[2*h]);
    assign half_tree[h] = {half_code[h], 4'b0000} | ({pair_code[2*h], 4'b0000} >> half_code_length[h]) | ({pair_code[2*h+1], 4'b0000} >> right_offset);
    assign half_length[h] = right_offset + 3'(pair_length[2*h+1]);
  end

  // Place halves inside their rows
  for (genvar r = 0; r < 2; r++) begin : rows
    assign row_hit[r] = half_hit[2*r] | half_hit[2*r+1];
    assign row_code[r] = node_code(half_hit[2*r], half_hit[2*r+1]);
    assign row_code_length[r] = node_length(half_hit[2*r], half_hit[2*r+1]);
    assign half_offset[2*r] = 4'(row_code_length[r]);
    assign half_offset[2*r+1] = 4'(row_code_length[r]) + 4'(half_length[2*r]);
    assign row_length[r] = half_offset[2*r+1] + 4'(half_length[2*r+1]);
  end

  assign root_code = node_code(row_hit[0], row_hit[1]);
  assign root_length = node_length(row_hit[0], row_hit[1]);
  assign row1_offset = 5'(root_length) + 5'(row_length[0]);

  // Count hits before each pixel, by nibble and then within it
  logic [3:0][2:0]  nibble_hits;
  logic [3:0][3:0]  nibble_base;
  logic [15:0][3:0] slot;
  logic [4:0]       hit_count;

  for (genvar n = 0; n < 4; n++) begin : nibbles
    assign nibble_hits[n] = 3'(quarter_hits[4*n]) + 3'(quarter_hits[4*n+1]) + 3'(quarter_hits[4*n+2]) + 3'(quarter_hits[4*n+3]);
  end

  assign nibble_base[0] = 4'd0;
  assign nibble_base[1] = 4'(nibble_hits[0]);
  assign nibble_base[2] = 4'(nibble_hits[0]) + 4'(nibble_hits[1]);
  assign nibble_base[3] = 4'(nibble_hits[0]) + 4'(nibble_hits[1]) + 4'(nibble_hits[2]);
  assign hit_count = 5'(nibble_base[3]) + 5'(nibble_hits[3]);

  for (genvar n = 0; n < 4; n++) begin : slots
    assign slot[4*n] = nibble_base[n];
    assign slot[4*n+1] = nibble_base[n] + 4'(quarter_hits[4*n]);
    assign slot[4*n+2] = nibble_base[n] + 4'(quarter_hits[4*n]) + 4'(quarter_hits[4*n+1]);
    assign slot[4*n+3] = nibble_base[n] + 4'(quarter_hits[4*n]) + 4'(quarter_hits[4*n+1]) + 4'(quarter_hits[4*n+2]);
  end

  // Stage 1 registers
  logic             valid_1;
  logic             end_1;
  logic [7:0]       tag_1;
  logic [13:0]      addr_1;
  logic [1:0]       index_1;
  logic [15:0]      hits_1;
  logic [63:0]      tot_1;
  logic [15:0][3:0] slot_1;
  logic [4:0]       hit_count_1;
  logic [1:0]       root_code_1;
  logic [1:0]       root_length_1;
  logic [1:0][1:0]  row_code_1;
  logic [3:0][5:0]  half_tree_1;
  logic [3:0][3:0]  half_offset_1;
  logic [3:0]       row1_length_1;
  logic [4:0]       row1_offset_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      end_1 <= 1'b0;
    end else begin
      valid_1 <= quarter_valid;
      end_1 <= event_end;
    end
  end

  always_ff @(posedge clk) begin
    tag_1 <= event_tag;
    addr_1 <= quarter_addr;
    index_1 <= quarter_index;
    hits_1 <= quarter_hits;
    tot_1 <= quarter_tot;
    slot_1 <= slot;
    hit_count_1 <= hit_count;
    root_code_1 <= root_code;
    root_length_1 <= root_length;
    row_code_1 <= row_code;
    half_tree_1 <= half_tree;
    half_offset_1 <= half_offset;
    row1_length_1 <= row_length[1];
    row1_offset_1 <= row1_offset;
  end

  // Stage 2: tree concatenation and ToT compaction

  logic [1:0][13:0] row_tree;
  logic [29:0]      tree;
  logic [4:0]       tree_length;
  logic [6:0]       length;
  logic [63:0]      tot_packed;

  // Join halves into rows and rows under the root
  for (genvar r = 0; r < 2; r++) begin : row_trees
    assign row_tree[r] = {row_code_1[r], 12'd0} | ({half_tree_1[2*r], 8'd0} >> half_offset_1[2*r]) | ({half_tree_1[2*r+1], 8'd0} >> half_offset_1[2*r+1]);
  end

  assign tree = {root_code_1, 28'd0} | ({row_tree[0], 16'd0} >> root_length_1) | ({row_tree[1], 16'd0} >> row1_offset_1);
  assign tree_length = row1_offset_1 + 5'(row1_length_1);
  assign length = 7'd16 + 7'(tree_length) + {hit_count_1, 2'b00};

  // Move the ToT of the k-th hit to slot k
  for (genvar k = 0; k < 16; k++) begin : packed_slots
    logic [15:0]      select;
    logic [3:0][15:0] source;

    for (genvar i = 0; i < 16; i++) begin : sources
      assign select[i] = (i >= k) && hits_1[i] && slot_1[i] == 4'(k);

      for (genvar b = 0; b < 4; b++) begin : tot_bits
        assign source[b][i] = select[i] & tot_1[4*i+b];
      end
    end

    for (genvar b = 0; b < 4; b++) begin : packed_bits
      assign tot_packed[60-4*k+b] = |source[b];
    end
  end

  // Stage 2 registers
  logic        valid_2;
  logic        end_2;
  logic [7:0]  tag_2;
  logic [15:0] head_2;
  logic [29:0] tree_2;
  logic [4:0]  tree_length_2;
  logic [6:0]  length_2;
  logic [63:0] tot_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      end_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      end_2 <= end_1;
    end
  end

  always_ff @(posedge clk) begin
    tag_2 <= tag_1;
    head_2 <= {addr_1, index_1};
    tree_2 <= tree;
    tree_length_2 <= tree_length;
    length_2 <= length;
    tot_2 <= tot_packed;
  end

  // Stage 3: record assembly

  logic [93:0] body;

  // Place the ToT field right after the tree
  assign body = {tree_2, 64'd0} | ({tot_2, 30'd0} >> tree_length_2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_end <= 1'b0;
    end else begin
      record_valid <= valid_2;
      record_end <= end_2;
    end
  end

  always_ff @(posedge clk) begin
    record_tag <= tag_2;
    record_data <= {head_2, body};
    record_length <= length_2;
  end

endmodule
