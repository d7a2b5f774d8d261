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

endmodule
