tests/unit/pose_step/timescale.v
rtl/eider_clock_gate.v
models/ICGx1_ASAP7_75t_L.v
rtl/eider_pstep_csa.v
rtl/eider_pstep_multiplier.v
rtl/eider_pstep_mac.v
rtl/eider_pstep_convert.v
rtl/eider_pstep_reciprocal.v
rtl/eider_pstep_output.v
rtl/eider_pstep_rom.v
rtl/eider_pose_step.v
tests/unit/pose_step/pose_step_tb.sv
