tests/unit/pose/timescale.v
rtl/eider_clock_gate.v
models/ICGx1_ASAP7_75t_L.v
rtl/eider_ps_split_mul.v
rtl/eider_ps_accumulator.v
rtl/eider_pose_lane.v
rtl/eider_pose_accum.v
rtl/eider_pose_solver.v
tests/unit/pose/pose_tb.sv
