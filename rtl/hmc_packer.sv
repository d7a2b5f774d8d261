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

endmodule
