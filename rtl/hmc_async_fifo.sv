// Output lane FIFO across core_clk and word_clk

module hmc_async_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write,
  input  logic [63:0] write_data,
  input  logic        rewind,
  output logic [3:0]  read_pointer,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        pointer_rst_n,
  input  logic        scan_en,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,
  output logic        frame_sent
);

endmodule
