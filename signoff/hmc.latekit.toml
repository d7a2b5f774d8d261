# Late kit corners, for the late-kit ECO and revision A1: Liberty with the
# banned cells marked dont_use, and extraction rules with raised wire
# capacitance. Every flavour is loaded, so that a cell of any flavour the
# ECO picks is timed.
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
