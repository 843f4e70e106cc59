{
  "top": "rre",
  "files": ["rtl/clock_gate.sv",
            "rtl/synchronizer.sv",
            "rtl/reset_sync.sv",
            "rtl/param_sram.sv",
            "rtl/history_bank.sv",
            "rtl/axi_bridge.sv",
            "rtl/axi_lite_port.sv",
            "rtl/carrier_rotator.sv",
            "rtl/channel_sum.sv",
            "rtl/csr_block.sv",
            "rtl/epoch_engine.sv",
            "rtl/epoch_mac.sv",
            "rtl/farrow_interp.sv",
            "rtl/frame_sequencer.sv",
            "rtl/history_reader.sv",
            "rtl/history_writer.sv",
            "rtl/param_memory.sv",
            "rtl/sincos_table.sv",
            "rtl/trajectory_stepper.sv",
            "rtl/rre.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.299, "target_ns": 7.299},
    {"port": "axi_clk", "period_ns": 14.598, "target_ns": 14.598}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "rre_tb",
            "files": ["build/rre/src/bench/rre_tb.sv"],
            "inc": [],
            "data": ["tb/vectors"],
            "seconds": 4,
            "plusargs": ["+test=workload",
                         "+test=loop_max",
                         "+test=loop_min",
                         "+test=delay_sweep",
                         "+test=axi_regs",
                         "+test=errors",
                         "+test=resets",
                         "+test=enable_stop"]},
  "spec": "doc/specification.rst",
  "model": "model/rre_model.py",
  "macros": ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/rre_func.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
