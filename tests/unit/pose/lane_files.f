tests/unit/pose/timescale.v
rtl/eider_clock_gate.v
models/ICGx1_ASAP7_75t_L.v
rtl/eider_ps_split_mul.v
rtl/eider_pose_lane.v
tests/unit/pose/lane_tb.sv
