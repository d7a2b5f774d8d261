// Matrix intake and quarter dispatch

module hmc_intake #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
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

endmodule
