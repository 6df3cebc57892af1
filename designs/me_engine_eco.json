{
  "top": "me_engine",
  "files": [
    "build/eco/src/rtl/me_pkg.sv",
    "build/eco/src/rtl/me_clock_gate.sv",
    "build/eco/src/rtl/me_reset_sync.sv",
    "build/eco/src/rtl/me_sram_256x64.sv",
    "build/eco/src/rtl/me_engine_ports.sv",
    "build/eco/src/rtl/me_engine_cand_queue.sv",
    "build/eco/src/rtl/me_engine_read_seq.sv",
    "build/eco/src/rtl/me_engine_return_check.sv",
    "build/eco/src/rtl/me_engine_ref_queue.sv",
    "build/eco/src/rtl/me_engine_lane.sv",
    "build/eco/src/rtl/me_engine_lanes.sv",
    "build/eco/src/rtl/me_engine_rsqrt_seed.sv",
    "build/eco/src/rtl/me_engine_norm.sv",
    "build/eco/src/rtl/me_engine_best.sv",
    "build/eco/src/rtl/me_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "me_top_tb",
    "files": [
      "build/eco/src/rtl/me_sync.sv",
      "build/eco/src/rtl/me_sram_512x64.sv",
      "build/eco/src/rtl/me_bank.sv",
      "build/eco/src/rtl/me_xbar_request_station.sv",
      "build/eco/src/rtl/me_xbar_return_station.sv",
      "build/eco/src/rtl/me_xbar.sv",
      "build/eco/src/rtl/me_loader_pair_queue.sv",
      "build/eco/src/rtl/me_ref_staging.sv",
      "build/eco/src/rtl/me_loader.sv",
      "build/eco/src/rtl/me_ref_stats.sv",
      "build/eco/src/rtl/me_dispatcher.sv",
      "build/eco/src/rtl/me_merge_result_fifo.sv",
      "build/eco/src/rtl/me_merge.sv",
      "build/eco/src/rtl/me_core_regs.sv",
      "build/eco/src/rtl/me_reg_port.sv",
      "build/eco/src/rtl/me_top.sv",
      "build/eco/src/tb/me_tb_pkg.sv",
      "build/eco/src/tb/me_stream_monitor.sv",
      "build/eco/src/tb/me_register_monitor.sv",
      "build/eco/src/tb/me_engine_port_driver.sv",
      "build/eco/src/tb/me_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/score_vectors.txt"
    ],
    "seconds": 40,
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=latency",
      "+test=residues",
      "+test=scores",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=reset_sweep",
      "+test=regs",
      "+test=random",
      "+test=backlog",
      "+test=engine_ports"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/me_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/me_engine/config.mk",
    "sdc": [
      "constraints/me_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
