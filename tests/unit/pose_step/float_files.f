tests/unit/pose_step/timescale.v
rtl/eider_pstep_csa.v
rtl/eider_pstep_multiplier.v
rtl/eider_pstep_mac.v
rtl/eider_pstep_reciprocal.v
tests/unit/pose_step/float_tb.sv
