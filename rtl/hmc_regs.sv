// AHB-Lite registers and status counters

module hmc_regs (
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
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

endmodule
