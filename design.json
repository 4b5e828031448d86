{
  "top": "eider_rtt",
  "files": [
    "rtl/eider_rtt.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "clk_cfg", "period_ns": 1.818, "target_ns": 1.818},
    {"port": "clk_isp", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false},
    {"port": "rst_isp_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "eider_rtt_tb",
    "files": ["tb/eider_rtt_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/bench"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/eider/top.py",
  "macros": ["fakeram7_256x32", "fakeram7_64x256", "fakeram7_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_solve_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
