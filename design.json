{
  "top": "rre",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.299, "target_ns": 7.299},
    {"port": "axi_clk", "period_ns": 14.598, "target_ns": 14.598}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/rre_model.py",
  "macros": ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/rre_func.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
