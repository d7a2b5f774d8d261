include = ["signoff/hmc.limits.toml", "signoff/hmc.bumps.toml", "signoff/hmc.common.toml"]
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

# Late kit corners: Liberty with the banned cells marked dont_use, and
# extraction rules with raised wire capacitance. Every flavour is loaded,
# so that a cell of any flavour the ECO picks is timed.
[[corner]]
name = "SS"
lib = [
  "$latekit/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz", "$latekit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz", "$latekit/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
  "$latekit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "$latekit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
  "$latekit/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz", "$latekit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "$latekit/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
  "$latekit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "$latekit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
  "$latekit/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz", "$latekit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz", "$latekit/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
  "$latekit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib", "$latekit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz"]
rcx = "$latekit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = [
  "$latekit/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz", "$latekit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz", "$latekit/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
  "$latekit/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib", "$latekit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
  "$latekit/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz", "$latekit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz", "$latekit/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
  "$latekit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "$latekit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
  "$latekit/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz", "$latekit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz", "$latekit/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
  "$latekit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib", "$latekit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz"]
rcx = "$latekit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = [
  "$latekit/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz", "$latekit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz", "$latekit/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
  "$latekit/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib", "$latekit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
  "$latekit/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz", "$latekit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz", "$latekit/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
  "$latekit/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib", "$latekit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
  "$latekit/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz", "$latekit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz", "$latekit/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
  "$latekit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib", "$latekit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz"]
rcx = "$latekit/rcx_patterns.rules"

# Changed instances, as a share of the 80,496 logic instances of the frozen
# database of release 1.1 (run 026): make eco-count's start count, cells with
# signal pins and macros, with the 1,679 spare cells, fill and taps left out.
# The ECO must leave every spare as it is, which make eco-count checks.
# Sign-off has no figure for banned instances, so make eco-count checks
# them and this share against the frozen database.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / 80496"
max = 5.0
