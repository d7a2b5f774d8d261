// Hit-map compressor top

module hmc #(
  parameter int LANES = 4
) (
  input  logic          core_clk,
  input  logic          word_clk,
  input  logic          hclk,
  input  logic          core_rst_n,
  input  logic          word_rst_n,
  input  logic          hresetn,

  input  logic          mx_valid,
  output logic          mx_ready,
  input  logic [63:0]   mx_hitmap,
  input  logic [255:0]  mx_tot,
  input  logic [13:0]   mx_addr,
  input  logic [7:0]    mx_tag,
  input  logic          mx_first,
  input  logic          mx_last,

  output logic [3:0]    ol_valid,
  input  logic [3:0]    ol_ready,
  output logic [255:0]  ol_data,

  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic          hreadyout,
  output logic          hresp,
  output logic [31:0]   hrdata,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // Chains are stitched by the flow after placement
  assign scan_out = '0;

  // Reset synchronizers
  logic core_rst_n_core;
  logic ready_rst_n_core;
  logic word_rst_n_core;
  logic word_rst_n_word;
  logic core_rst_n_word;
  logic core_rst_n_hclk;
  logic word_rst_n_hclk;

  hmc_reset_sync core_reset_core (.clk(core_clk), .rst_n(core_rst_n), .test_mode(test_mode), .rst_n_sync(core_rst_n_core));
  hmc_reset_sync core_reset_ready (.clk(core_clk), .rst_n(core_rst_n), .test_mode(test_mode), .rst_n_sync(ready_rst_n_core));
  hmc_reset_sync word_reset_core (.clk(core_clk), .rst_n(word_rst_n), .test_mode(test_mode), .rst_n_sync(word_rst_n_core));
  hmc_reset_sync word_reset_word (.clk(word_clk), .rst_n(word_rst_n), .test_mode(test_mode), .rst_n_sync(word_rst_n_word));
  hmc_reset_sync core_reset_word (.clk(word_clk), .rst_n(core_rst_n), .test_mode(test_mode), .rst_n_sync(core_rst_n_word));
  hmc_reset_sync core_reset_hclk (.clk(hclk), .rst_n(core_rst_n), .test_mode(test_mode), .rst_n_sync(core_rst_n_hclk));
  hmc_reset_sync word_reset_hclk (.clk(hclk), .rst_n(word_rst_n), .test_mode(test_mode), .rst_n_sync(word_rst_n_hclk));

  // Copies with synchronous assertion, for logic that the reset does not clear
  logic word_reset_seen_core;
  logic read_rst_n_word;
  logic read_reset_seen_word;

  assign read_rst_n_word = word_rst_n_word & core_rst_n_word;

  hmc_sync word_reset_copy (.clk(core_clk), .d(~word_rst_n_core), .q(word_reset_seen_core));
  hmc_sync read_reset_copy (.clk(word_clk), .d(~read_rst_n_word), .q(read_reset_seen_word));

  // Intake enable from CTRL
  logic enable_hclk;
  logic enable_core;

  hmc_sync enable_sync (.clk(core_clk), .d(enable_hclk), .q(enable_core));

  // Intake
  logic [LANES-1:0][10:0] lane_fill;
  logic [LANES-1:0][3:0]  write_buffer_free;
  logic                   event_freed;
  logic [LANES-1:0]       quarter_valid;
  logic [LANES-1:0][13:0] quarter_addr;
  logic [LANES-1:0][1:0]  quarter_index;
  logic [LANES-1:0][15:0] quarter_hits;
  logic [LANES-1:0][63:0] quarter_tot;
  logic [7:0]             event_tag;
  logic                   event_end;
  logic                   core_taken;
  logic                   event_taken;
  logic                   stall_cycle;
  logic                   tag_error;

  hmc_intake #(.LANES(LANES)) intake (
    .clk               (core_clk),
    .rst_n             (core_rst_n_core),
    .ready_rst_n       (ready_rst_n_core),
    .scan_en           (scan_en),
    .mx_valid          (mx_valid),
    .mx_ready          (mx_ready),
    .mx_hitmap         (mx_hitmap),
    .mx_tot            (mx_tot),
    .mx_addr           (mx_addr),
    .mx_tag            (mx_tag),
    .mx_first          (mx_first),
    .mx_last           (mx_last),
    .enable            (enable_core),
    .lane_fill         (lane_fill),
    .write_buffer_free (write_buffer_free),
    .event_freed       (event_freed),
    .quarter_valid     (quarter_valid),
    .quarter_addr      (quarter_addr),
    .quarter_index     (quarter_index),
    .quarter_hits      (quarter_hits),
    .quarter_tot       (quarter_tot),
    .event_tag         (event_tag),
    .event_end         (event_end),
    .core_taken        (core_taken),
    .event_taken       (event_taken),
    .stall_cycle       (stall_cycle),
    .tag_error         (tag_error)
  );

  // Encoder, packer and event buffer lanes
  logic [LANES-1:0]            entry_valid;
  logic [LANES-1:0][9:0]       entry_start;
  logic [LANES-1:0][9:0]       entry_frames;
  logic                        entry_pop;
  logic [LANES-1:0][3:0]       read_enable;
  logic [LANES-1:0][3:0][7:0]  read_row;
  logic [LANES-1:0][3:0][1:0]  read_slot;
  logic [LANES-1:0][3:0]       bank_full;
  logic [LANES-1:0][3:0]       slot_valid;
  logic [LANES-1:0][255:0]     slot_data;
  logic                        release_valid;
  logic [LANES-1:0][9:0]       release_frames;
  logic [LANES-1:0]            record_dropped;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic             record_valid;
    logic [109:0]     record_data;
    logic [6:0]       record_length;
    logic [7:0]       record_tag;
    logic             record_end;
    logic [1:0]       frame_count;
    logic [2:0][63:0] frame_data;
    logic [9:0]       frame_addr;
    logic             part_valid;
    logic [7:0]       part_tag;
    logic [9:0]       part_start;
    logic [9:0]       part_frames;
    logic [10:0]      alloc_pointer;

    hmc_encoder encoder (
      .clk           (core_clk),
      .rst_n         (core_rst_n_core),
      .quarter_valid (quarter_valid[lane]),
      .quarter_addr  (quarter_addr[lane]),
      .quarter_index (quarter_index[lane]),
      .quarter_hits  (quarter_hits[lane]),
      .quarter_tot   (quarter_tot[lane]),
      .event_tag     (event_tag),
      .event_end     (event_end),
      .record_valid  (record_valid),
      .record_data   (record_data),
      .record_length (record_length),
      .record_tag    (record_tag),
      .record_end    (record_end)
    );

    hmc_packer packer (
      .clk            (core_clk),
      .rst_n          (core_rst_n_core),
      .record_valid   (record_valid),
      .record_data    (record_data),
      .record_length  (record_length),
      .record_tag     (record_tag),
      .record_end     (record_end),
      .frame_count    (frame_count),
      .frame_data     (frame_data),
      .frame_addr     (frame_addr),
      .part_valid     (part_valid),
      .part_tag       (part_tag),
      .part_start     (part_start),
      .part_frames    (part_frames),
      .alloc_pointer  (alloc_pointer),
      .record_dropped (record_dropped[lane])
    );

    hmc_event_buffer buffer (
      .clk               (core_clk),
      .rst_n             (core_rst_n_core),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .frame_count       (frame_count),
      .frame_data        (frame_data),
      .frame_addr        (frame_addr),
      .part_valid        (part_valid),
      .part_tag          (part_tag),
      .part_start        (part_start),
      .part_frames       (part_frames),
      .alloc_pointer     (alloc_pointer),
      .read_enable       (read_enable[lane]),
      .read_row          (read_row[lane]),
      .read_slot         (read_slot[lane]),
      .bank_full         (bank_full[lane]),
      .slot_valid        (slot_valid[lane]),
      .slot_data         (slot_data[lane]),
      .entry_valid       (entry_valid[lane]),
      .entry_start       (entry_start[lane]),
      .entry_frames      (entry_frames[lane]),
      .entry_pop         (entry_pop),
      .release_valid     (release_valid),
      .release_frames    (release_frames[lane]),
      .fill              (lane_fill[lane]),
      .write_buffer_free (write_buffer_free[lane])
    );
  end

  // Stream builder
  logic [3:0]       fifo_write;
  logic [3:0][63:0] fifo_data;
  logic [3:0][3:0]  fifo_read_pointer;
  logic             fifo_rewind;
  logic [3:0]       flush_requested;
  logic [3:0]       flush_waiting;
  logic             flush_acknowledge;
  logic             event_discarded;

  hmc_stream_builder #(.LANES(LANES)) builder (
    .clk               (core_clk),
    .rst_n             (core_rst_n_core),
    .entry_valid       (entry_valid),
    .entry_start       (entry_start),
    .entry_frames      (entry_frames),
    .entry_pop         (entry_pop),
    .read_enable       (read_enable),
    .read_row          (read_row),
    .read_slot         (read_slot),
    .bank_full         (bank_full),
    .slot_valid        (slot_valid),
    .slot_data         (slot_data),
    .release_valid     (release_valid),
    .release_frames    (release_frames),
    .event_freed       (event_freed),
    .fifo_write        (fifo_write),
    .fifo_data         (fifo_data),
    .fifo_read_pointer (fifo_read_pointer),
    .fifo_rewind       (fifo_rewind),
    .flush_requested   (flush_requested),
    .flush_waiting     (flush_waiting),
    .flush_acknowledge (flush_acknowledge),
    .word_reset        (word_reset_seen_core),
    .event_discarded   (event_discarded)
  );

  // Output FIFOs
  logic [3:0] frame_sent;

  for (genvar out = 0; out < 4; out++) begin : outputs
    hmc_async_fifo fifo (
      .write_clk         (core_clk),
      .write_rst_n       (core_rst_n_core),
      .write             (fifo_write[out]),
      .write_data        (fifo_data[out]),
      .rewind            (fifo_rewind),
      .flush_acknowledge (flush_acknowledge),
      .flush_requested   (flush_requested[out]),
      .flush_waiting     (flush_waiting[out]),
      .read_pointer      (fifo_read_pointer[out]),
      .read_clk          (word_clk),
      .read_rst_n        (read_rst_n_word),
      .pointer_rst_n     (core_rst_n_word),
      .read_reset_seen   (read_reset_seen_word),
      .scan_en           (scan_en),
      .out_valid         (ol_valid[out]),
      .out_data          (ol_data[64*out +: 64]),
      .out_ready         (ol_ready[out]),
      .frame_sent        (frame_sent[out])
    );
  end

  // Registers
  hmc_regs regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .core_in_reset   (~core_rst_n_hclk),
    .word_in_reset   (~word_rst_n_hclk),
    .enable          (enable_hclk),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n_core),
    .core_taken      (core_taken),
    .event_taken     (event_taken),
    .stall_cycle     (stall_cycle),
    .tag_error       (tag_error),
    .record_dropped  (record_dropped),
    .event_discarded (event_discarded),
    .lane_fill       (lane_fill),
    .word_clk        (word_clk),
    .word_rst_n      (word_rst_n_word),
    .frame_sent      (frame_sent)
  );

endmodule
