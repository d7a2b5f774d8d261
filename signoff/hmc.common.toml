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
registers = ["lanes[*].encoder.root_code_1[1]"]
reason = "synthesis merges each encoder's root_code_1[1] with root_length_1[1], which takes the same next state (the left row's hit)"

# Ports that the AHB-Lite slave leaves unused, as the interface
# specification's AHB-Lite slave section and register map give them. The
# unread inputs differ by revision, so each configuration lists its own.
[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "the slave never answers with an error: hresp is always OKAY"

# Clock-domain crossings, as the specification's Output FIFO, Registers and
# Clocks and resets sections give them
[[crossing]]
scheme = "synchroniser"
from = ["regs.enable_reg", "outputs[*].fifo.flush_flag_reg", "outputs[*].fifo.read_count[*]_reg", "outputs[*].fifo.read_gray[*]_reg", "outputs[*].fifo.write_count[*]_reg", "outputs[*].fifo.write_gray[*]_reg", "regs.core_acknowledge_reg", "regs.core_request_reg", "regs.word_acknowledge_reg", "regs.word_request_reg"]
reason = "two-flop synchronizers: the CTRL enable into core_clk, the output FIFOs' Gray pointers and flush toggles (synthesis merged each count's top bit with its Gray code's), and the register handshake's request and acknowledge toggles"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset_core.stage[*]_reg", "core_reset_hclk.stage[*]_reg", "core_reset_word.stage[*]_reg"]
modes = ["func"]
reason = "asynchronous core reset, released through a two-flop reset synchronizer in each clock domain"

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
