{
  "top": "rre12",
  "files": ["build/rre12_eco1/src/rtl/clock_gate.sv",
            "build/rre12_eco1/src/rtl/synchronizer.sv",
            "build/rre12_eco1/src/rtl/reset_sync.sv",
            "build/rre12_eco1/src/rtl/param_sram.sv",
            "build/rre12_eco1/src/rtl/history_bank.sv",
            "build/rre12_eco1/src/rtl/axi_bridge.sv",
            "build/rre12_eco1/src/rtl/axi_lite_port.sv",
            "build/rre12_eco1/src/rtl/carrier_rotator.sv",
            "build/rre12_eco1/src/rtl/channel_sum.sv",
            "build/rre12_eco1/src/rtl/csr_block.sv",
            "build/rre12_eco1/src/rtl/epoch_engine.sv",
            "build/rre12_eco1/src/rtl/epoch_mac.sv",
            "build/rre12_eco1/src/rtl/farrow_interp.sv",
            "build/rre12_eco1/src/rtl/frame_sequencer.sv",
            "build/rre12_eco1/src/rtl/history_reader.sv",
            "build/rre12_eco1/src/rtl/history_writer.sv",
            "build/rre12_eco1/src/rtl/param_memory.sv",
            "build/rre12_eco1/src/rtl/sincos_table.sv",
            "build/rre12_eco1/src/rtl/trajectory_stepper.sv",
            "build/rre12_eco1/src/rtl/rre12.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.299, "target_ns": 7.299},
    {"port": "axi_clk", "period_ns": 14.598, "target_ns": 14.598}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "rre_tb",
            "files": ["build/rre12_eco1/src/bench/rre_tb.sv"],
            "inc": [],
            "data": ["build/rre12_eco1/src/tb/vectors"],
            "seconds": 4,
            "plusargs": ["+test=workload",
                         "+test=loop_max",
                         "+test=loop_min",
                         "+test=delay_sweep",
                         "+test=axi_regs",
                         "+test=errors",
                         "+test=resets",
                         "+test=enable_stop",
                         "+test=saturation",
                         "+test=saturation_hold",
                         "+test=fb_waited"]},
  "spec": "doc/specification.rst",
  "model": "build/rre12_eco1/src/model/rre_model.py",
  "macros": ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/rre12_func.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
