{
  "top": "mtd",
  "files": [
    "rtl/mtd_sync.sv",
    "rtl/mtd_reset_sync.sv",
    "rtl/mtd_clock_gate.sv",
    "rtl/mtd_counters.sv",
    "rtl/mtd_ahb_regs.sv",
    "rtl/mtd_cfg_cdc.sv",
    "rtl/mtd_sram_512x32.sv",
    "rtl/mtd_in_stage.sv",
    "rtl/mtd_window.sv",
    "rtl/mtd_fft16.sv",
    "rtl/mtd_power.sv",
    "rtl/mtd_log.sv",
    "rtl/mtd_detect.sv",
    "rtl/mtd_rpt_out.sv",
    "rtl/mtd_map_stream.sv",
    "rtl/mtd_map_ctrl.sv",
    "rtl/mtd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mtd_tb",
    "files": ["tb/mtd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload", "+test=short", "+test=backpressure", "+test=gaps",
      "+test=framing", "+test=maplink", "+test=core_reset", "+test=ahb_reset",
      "+test=both_resets", "+test=reset_sweep", "+test=config", "+test=registers"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mtd_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/synth/config.mk", "sdc": ["flow/sdc/mtd_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
