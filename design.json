{
  "top": "phdp_chip",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 11.7647, "target_ns": 11.7647},
    {"port": "link_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "phdp_tb",
    "files": ["tb/phdp_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=full_load", "+test=two_ink", "+test=idle", "+test=failed_nozzles", "+test=pass_boundary",
                 "+test=one_tile_n1", "+test=two_pages", "+test=link_errors", "+test=resets", "+test=reset_crossings_both",
                 "+test=jtag", "+test=mbist"]
  },
  "spec": "doc/plan.rst",
  "model": "model/phdp_model.py",
  "macros": ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/phdp_func.sdc"]},
  "goal": {"figure": "bench_mpixel_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
