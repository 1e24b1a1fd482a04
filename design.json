{
  "top": "mangerite_alt",
  "files": [
    "rtl/mng_sync.sv",
    "rtl/mng_reset_sync.sv",
    "rtl/mng_clock_gate.sv",
    "rtl/mng_sram_2p.sv",
    "rtl/mng_sram_1p.sv",
    "rtl/mng_ph_fifo.sv",
    "rtl/mng_fold.sv",
    "rtl/mng_hist_set.sv",
    "rtl/mng_lane.sv",
    "rtl/mng_corr.sv",
    "rtl/mng_square.sv",
    "rtl/mng_sf.sv",
    "rtl/mng_rec.sv",
    "rtl/mng_seq.sv",
    "rtl/mng_axi.sv",
    "rtl/mangerite_alt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.70, "target_ns": 8.70},
    {"port": "clk_cfg", "period_ns": 17.40, "target_ns": 17.40},
    {"port": "clk_ts", "period_ns": 10.00, "target_ns": 10.00}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false},
    {"port": "rst_ts_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mangerite_alt_tb",
    "files": ["model/mng_model.sv", "tb/mangerite_alt_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_start",
      "+test=resets",
      "+test=code",
      "+test=reconfig",
      "+test=repeat",
      "+test=p2047",
      "+test=overrun",
      "+test=background",
      "+test=limits",
      "+test=axi",
      "+test=enable"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mng_model.sv",
  "macros": ["RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/mangerite_alt.sdc"]},
  "goal": {"figure": "update_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A Fixed-Point Digit Serial Squaring Algorithm Using an Arbitrary Radix Number System"]}
}
