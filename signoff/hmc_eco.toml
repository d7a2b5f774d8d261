include = ["signoff/hmc.limits.toml", "signoff/hmc.bumps.toml", "signoff/hmc.common.toml", "signoff/hmc.latekit.toml"]
design = "design.json"
patience = 4

[vars]
eco = "build/hmc/eco"
latekit = "build/hmc/latekit"

[files]
synth = "build/hmc/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# The ECO starts from the frozen final database
[frozen]
start = "build/hmc/6_final.odb"
keep = ["logic", "ports", "pins", "outline"]

# Changed instances, as a share of the synthesized netlist's cells. The
# layout's logic instances are more (buffers, scan and tree cells), so the
# share reads high. The ECO must leave every spare as it is, which make
# eco-count checks, with the banned instances and the share against the
# frozen database's own logic instances, since sign-off has no figure for
# banned instances.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / synth_cells"
max = 5.0
