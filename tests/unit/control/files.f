tests/unit/control/timescale.v
rtl/eider_cfg.v
rtl/eider_status.v
rtl/eider_result_sender.v
rtl/eider_list_release.v
rtl/eider_clock_gate.v
rtl/eider_sync.v
models/ICGx1_ASAP7_75t_L.v
tests/unit/control/control_tb.sv
