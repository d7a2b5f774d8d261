include = ["signoff/hmc.limits.toml", "signoff/hmc.bumps.toml", "signoff/hmc.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/hmc/1_synth.v"
odb = "build/hmc/6_final.odb"
gds = "build/hmc/6_final.gds"

# Inputs that revision A0's AHB-Lite slave does not read, as the interface
# specification's AHB-Lite slave section and register map give them
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]",
  "hwdata[1]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]",
  "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]",
  "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]",
  "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave decodes haddr[11:2] and takes every transfer as 32 bits, so hsize and the byte address are not read; htrans[1] alone tells an active transfer from IDLE and BUSY; the only writable bit is CTRL bit 0, and writes to the read-and-clear registers ignore their data"
