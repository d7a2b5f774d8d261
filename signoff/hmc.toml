include = ["signoff/hmc.limits.toml", "signoff/hmc.bumps.toml", "signoff/hmc.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/hmc/1_synth.v"
odb = "build/hmc/6_final.odb"
gds = "build/hmc/6_final.gds"

