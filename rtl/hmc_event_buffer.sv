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

endmodule
