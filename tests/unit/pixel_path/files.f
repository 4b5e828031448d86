tests/unit/pixel_path/timescale.v
tests/unit/pixel_path/tb_pixel_path.sv
tests/unit/pixel_path/pixel_path_pair.v
rtl/eider_front_end.v
rtl/eider_fe_input.v
rtl/eider_fe_crossing.v
rtl/eider_fe_unpack.v
rtl/eider_fe_runs.v
rtl/eider_fe_walk.v
rtl/eider_labeler.v
rtl/eider_lab_alias.v
rtl/eider_lab_moments.v
rtl/eider_lab_sender.v
rtl/eider_sync.v
rtl/eider_reset_sync.v
rtl/eider_clock_gate.v
rtl/eider_sram_256x32.v
rtl/eider_sram_64x256.v
rtl/eider_sram_clock_gate.v
models/fakeram7_256x32.v
models/fakeram7_64x256.v
models/ICGx1_ASAP7_75t_L.v
models/ICGx4_ASAP7_75t_L.v
models/AO22x1_ASAP7_75t_L.v
