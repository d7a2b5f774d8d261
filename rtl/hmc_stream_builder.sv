// Event stream builder and read scheduler

module hmc_stream_builder #(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [LANES-1:0]            entry_valid,
  input  logic [LANES-1:0][9:0]       entry_start,
  input  logic [LANES-1:0][9:0]       entry_frames,
  output logic                        entry_pop,

  output logic [LANES-1:0][3:0]       read_enable,
  output logic [LANES-1:0][3:0][7:0]  read_row,
  output logic [LANES-1:0][3:0][1:0]  read_slot,
  input  logic [LANES-1:0][3:0]       bank_full,
  input  logic [LANES-1:0][3:0]       slot_valid,
  input  logic [LANES-1:0][255:0]     slot_data,

  output logic                        release_valid,
  output logic [LANES-1:0][9:0]       release_frames,
  output logic                        event_freed,

  output logic [3:0]                  fifo_write,
  output logic [3:0][63:0]            fifo_data,
  input  logic [3:0][3:0]             fifo_read_pointer,
  output logic                        fifo_rewind,

  input  logic                        word_reset,
  output logic                        event_discarded
);

endmodule
