{
  "top": "eider_rtt",
  "files": [
    "build/eco/src/rtl/eider_rtt.v",
    "build/eco/src/rtl/eider_cfg.v",
    "build/eco/src/rtl/eider_clock_gate.v",
    "build/eco/src/rtl/eider_fe_crossing.v",
    "build/eco/src/rtl/eider_fe_input.v",
    "build/eco/src/rtl/eider_fe_runs.v",
    "build/eco/src/rtl/eider_fe_unpack.v",
    "build/eco/src/rtl/eider_fe_walk.v",
    "build/eco/src/rtl/eider_front_end.v",
    "build/eco/src/rtl/eider_indexer.v",
    "build/eco/src/rtl/eider_ix_dist.v",
    "build/eco/src/rtl/eider_ix_pass1.v",
    "build/eco/src/rtl/eider_ix_probe.v",
    "build/eco/src/rtl/eider_ix_queue.v",
    "build/eco/src/rtl/eider_ix_scan.v",
    "build/eco/src/rtl/eider_ix_triplet.v",
    "build/eco/src/rtl/eider_ix_wbuf.v",
    "build/eco/src/rtl/eider_lab_alias.v",
    "build/eco/src/rtl/eider_lab_moments.v",
    "build/eco/src/rtl/eider_lab_sender.v",
    "build/eco/src/rtl/eider_labeler.v",
    "build/eco/src/rtl/eider_list_release.v",
    "build/eco/src/rtl/eider_load_port.v",
    "build/eco/src/rtl/eider_pose_accum.v",
    "build/eco/src/rtl/eider_pose_lane.v",
    "build/eco/src/rtl/eider_pose_solver.v",
    "build/eco/src/rtl/eider_pose_step.v",
    "build/eco/src/rtl/eider_ps_accumulator.v",
    "build/eco/src/rtl/eider_ps_split_mul.v",
    "build/eco/src/rtl/eider_pstep_convert.v",
    "build/eco/src/rtl/eider_pstep_csa.v",
    "build/eco/src/rtl/eider_pstep_mac.v",
    "build/eco/src/rtl/eider_pstep_multiplier.v",
    "build/eco/src/rtl/eider_pstep_output.v",
    "build/eco/src/rtl/eider_pstep_reciprocal.v",
    "build/eco/src/rtl/eider_pstep_rom.v",
    "build/eco/src/rtl/eider_reset_sync.v",
    "build/eco/src/rtl/eider_result_sender.v",
    "build/eco/src/rtl/eider_sram_128x64.v",
    "build/eco/src/rtl/eider_sram_256x128.v",
    "build/eco/src/rtl/eider_sram_256x32.v",
    "build/eco/src/rtl/eider_sram_64x256.v",
    "build/eco/src/rtl/eider_sram_clock_gate.v",
    "build/eco/src/rtl/eider_st_arith.v",
    "build/eco/src/rtl/eider_st_div.v",
    "build/eco/src/rtl/eider_st_mul.v",
    "build/eco/src/rtl/eider_st_pairing.v",
    "build/eco/src/rtl/eider_st_queue.v",
    "build/eco/src/rtl/eider_st_window.v",
    "build/eco/src/rtl/eider_status.v",
    "build/eco/src/rtl/eider_stereo.v",
    "build/eco/src/rtl/eider_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.818,
      "target_ns": 1.818
    },
    {
      "port": "clk_isp",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_isp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eider_rtt_tb",
    "files": [
      "build/eco/src/tb/eider_rtt_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=rows",
      "+test=overflow",
      "+test=reset_core",
      "+test=reset_isp",
      "+test=reset_cfg",
      "+test=load_probe",
      "+test=degenerate",
      "+test=frames",
      "+test=poses",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/eider/top.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
