{
  "top": "eider_rtt",
  "files": [
    "rtl/eider_rtt.v",
    "rtl/eider_cfg.v",
    "rtl/eider_clock_gate.v",
    "rtl/eider_fe_balance.v",
    "rtl/eider_fe_crossing.v",
    "rtl/eider_fe_input.v",
    "rtl/eider_fe_pair.v",
    "rtl/eider_fe_runs.v",
    "rtl/eider_fe_unpack.v",
    "rtl/eider_fe_walk.v",
    "rtl/eider_front_end.v",
    "rtl/eider_indexer.v",
    "rtl/eider_ix_dist.v",
    "rtl/eider_ix_pass1.v",
    "rtl/eider_ix_probe.v",
    "rtl/eider_ix_queue.v",
    "rtl/eider_ix_scan.v",
    "rtl/eider_ix_triplet.v",
    "rtl/eider_ix_wbuf.v",
    "rtl/eider_lab_alias.v",
    "rtl/eider_lab_moments.v",
    "rtl/eider_lab_sender.v",
    "rtl/eider_labeler.v",
    "rtl/eider_list_release.v",
    "rtl/eider_load_port.v",
    "rtl/eider_pose_accum.v",
    "rtl/eider_pose_lane.v",
    "rtl/eider_pose_solver.v",
    "rtl/eider_pose_step.v",
    "rtl/eider_ps_accumulator.v",
    "rtl/eider_ps_split_mul.v",
    "rtl/eider_pstep_convert.v",
    "rtl/eider_pstep_csa.v",
    "rtl/eider_pstep_mac.v",
    "rtl/eider_pstep_multiplier.v",
    "rtl/eider_pstep_output.v",
    "rtl/eider_pstep_reciprocal.v",
    "rtl/eider_pstep_rom.v",
    "rtl/eider_reset_sync.v",
    "rtl/eider_result_sender.v",
    "rtl/eider_sram_128x64.v",
    "rtl/eider_sram_256x128.v",
    "rtl/eider_sram_256x32.v",
    "rtl/eider_sram_64x256.v",
    "rtl/eider_sram_clock_gate.v",
    "rtl/eider_st_arith.v",
    "rtl/eider_st_div.v",
    "rtl/eider_st_mul.v",
    "rtl/eider_st_pairing.v",
    "rtl/eider_st_queue.v",
    "rtl/eider_st_window.v",
    "rtl/eider_status.v",
    "rtl/eider_stereo.v",
    "rtl/eider_sync.v"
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
      "tb/eider_rtt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/bench"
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
  "model": "model/eider/top.py",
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
