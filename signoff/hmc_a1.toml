include = ["signoff/hmc.limits.toml", "signoff/hmc.bumps.toml", "signoff/hmc.common.toml", "signoff/hmc.latekit.toml"]
name = "hmc_a1"
design = "$a1_design"
patience = 4

[vars]
a0 = "build/hmc/eco"
a1 = "build/hmc/a1"
a1_design = "build/hmc/a1/design.json"
latekit = "build/hmc/latekit"

# A1's RTL and bench are copies of rtl/ and tb/ with eco/a1/a1.patch
# applied (make a1-sources), and its synthesis reads those copies
[files]
synth = "$a1/1_synth.v"
odb = "$a1/6_final.odb"
gds = "$a1/6_final.gds"

# Revision A1 is a metal-only change of A0, the late-kit ECO's final
# database: the same cells in the same places, fill included, and every
# wire and via from V4 up as A0 has them
[frozen]
start = "$a0/6_final.odb"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "A1 is made in metal only on A0's base layers, with spare cells; its new wires lie on M2 to M4 and their vias, with the haddr pins on M4 and the cell pins on M1"

# Inputs that revision A1's AHB-Lite slave does not read, as the interface
# specification's AHB-Lite slave section and register map give them
[[allow]]
what = "unread_input"
names = ["hsize", "htrans[0]",
  "hwdata[1]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]",
  "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]",
  "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]",
  "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave decodes haddr[11:2], and haddr[1:0] only to tell a write of CTRL that includes byte lane 0; it takes every transfer as 32 bits, so hsize is not read; htrans[1] alone tells an active transfer from IDLE and BUSY; the only writable bit is CTRL bit 0, and writes to the read-and-clear registers ignore their data"

# A mutant of the new lane term, which reads haddr[1] alone, must fail the
# bench's revision run
[[fault]]
name = "lane_term_bit_1_only"
build = "tests/cases/mutate_a1_lane_term.sh"
fails = "bench"

# A metal-only change places, moves, resizes, adds and removes no cell
[[goal]]
figure = "a1_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0
