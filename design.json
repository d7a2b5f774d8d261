{
  "top": "hmc",
  "files": [
    "rtl/hmc_sync.sv",
    "rtl/hmc_reset_sync.sv",
    "rtl/hmc_clock_gate.sv",
    "rtl/hmc_sram_256x64.sv",
    "rtl/hmc_sram_64x28.sv",
    "rtl/hmc_intake.sv",
    "rtl/hmc_encoder.sv",
    "rtl/hmc_packer.sv",
    "rtl/hmc_event_buffer.sv",
    "rtl/hmc_stream_builder.sv",
    "rtl/hmc_async_fifo.sv",
    "rtl/hmc_regs.sv",
    "rtl/hmc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9009, "target_ns": 0.9009},
    {"port": "word_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "word_rst_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "hmc_tb",
    "files": ["tb/hmc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload +seed=1", "+test=ready +seed=2", "+test=limits +seed=3", "+test=resets +seed=4",
                 "+test=registers +seed=5", "+test=resets +seed=14",
                 "+test=registers +seed=15", "+test=resets,flush +seed=24",
                 "+test=revision +seed=7", "+test=reset_edges +seed=8", "+test=reset_spacing +seed=9",
                 "+test=testmode +seed=6"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/hmc_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_drain_bits_per_word_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
