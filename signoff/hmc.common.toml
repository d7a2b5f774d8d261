# Modes, models, inserted logic and crossings, shared by the frozen design
# and the late-kit ECO

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Own models: the kit's 256x64 model ORs writes and its 64x28 model is a stub
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[retimed]]
registers = ["lanes[*].encoder.root_code_1[1]", "lanes[*].encoder.row_code_1[1]", "lanes[*].encoder.row_code_1[3]"]
reason = "a node's code and length share their top bit, the left child's hit, so synthesis merges each encoder's root_code_1[1] with root_length_1[1], and row_code_1[1] and row_code_1[3] with half_offset_1[1] and half_offset_1[9], the top bits of the rows' code lengths"

# Inputs that the AHB-Lite slave does not read, as the interface
# specification's AHB-Lite slave section and register map give them
[[allow]]
what = "unread_input"
names = ["hsize", "htrans[0]",
  "hwdata[1]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]",
  "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]",
  "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]",
  "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave decodes haddr[11:2], and haddr[1:0] only to tell a write of CTRL that includes byte lane 0; it takes every transfer as 32 bits, so hsize is not read; htrans[1] alone tells an active transfer from IDLE and BUSY; the only writable bit is CTRL bit 0, and writes to the read-and-clear registers ignore their data"

# Outputs that the AHB-Lite slave leaves unused, as the interface
# specification's AHB-Lite slave section and register map give them
[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "the slave never answers with an error: hresp is always OKAY"

# Clock-domain crossings, as the specification's Output FIFO, Registers and
# Clocks and resets sections give them
[[crossing]]
scheme = "synchroniser"
from = ["regs.enable_reg", "builder.flush_acknowledge_reg", "outputs[*].fifo.flush_request_reg", "outputs[*].fifo.flush_wait_reg", "outputs[*].fifo.read_gray[*]_reg", "outputs[*].fifo.write_gray[*]_reg", "outputs[*].fifo.write_count[3]_reg", "regs.core_acknowledge_reg", "regs.core_request_reg", "regs.word_acknowledge_reg", "regs.word_request_reg"]
reason = "two-flop synchronizers: the CTRL enable into core_clk, the output FIFOs' Gray pointers (synthesis merges each write count's top bit with its Gray code's, and the merged register keeps either name), the flush request, wait and acknowledge levels between the FIFO read sides and the stream builder, and the register handshake's request and acknowledge toggles"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_word.stage[1]_reg"]
to = ["outputs[*].fifo.request_sync.stage_reg"]
reason = "each read side's flush request reaches the builder's two-flop synchronizer ANDed with the word_clk copy of the core reset, so that a core reset drops it at once; the request flop is cleared while that copy is low, so at the copy's rise the request is already low and the level changes once, without a glitch"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_word.stage[1]_reg", "word_reset_word.stage[1]_reg"]
to = ["outputs[*].fifo.wait_sync.stage_reg"]
reason = "each read side's flush wait reaches the builder's two-flop synchronizer ORed with the read side's reset, the AND of the word_clk copies of both resets, so that the builder sees a reset at once; the wait flop is set while that reset is low, so at the reset's release the wait is already high and the level changes once, without a glitch"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_ready.stage[*]_reg", "core_reset_hclk.stage[*]_reg", "core_reset_word.stage[*]_reg"]
modes = ["func"]
reason = "asynchronous core reset, released through a two-flop reset synchronizer in each clock domain; synthesis merges the core_clk synchronizers core_reset_core and core_reset_ready, which are equal, into core_reset_ready"

[[crossing]]
scheme = "reset"
from = ["word_rst_n"]
to = ["word_reset_core.stage[*]_reg", "word_reset_hclk.stage[*]_reg", "word_reset_word.stage[*]_reg"]
modes = ["func"]
reason = "asynchronous word reset, released through a two-flop reset synchronizer in each clock domain"

[[crossing]]
scheme = "qualified"
from = ["regs.request_write_reg", "regs.request_index[*]_reg"]
to = ["regs.cap_flags[*]_reg", "regs.core_count[*]_reg", "regs.core_hold[*]_reg", "regs.frames[*]_reg", "regs.word_hold[*]_reg"]
reason = "register access request, held in hclk until the acknowledge returns; the core and word sides take it only on their synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["regs.core_hold[*]_reg", "regs.word_hold[*]_reg"]
to = ["regs.hrdata[*]_reg"]
reason = "read data, held in its own domain from the acknowledge toggle on; hclk loads hrdata only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["outputs[*].fifo.entries[*].stored[*]_reg"]
to = ["outputs[*].fifo.out_data[*]_reg"]
reason = "output FIFO words, written one entry ahead of the Gray write pointer that word_clk reads through its synchronizer"
