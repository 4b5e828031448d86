tests/unit/pairing/tb_pairing.sv
rtl/eider_fe_pair.v
rtl/eider_fe_input.v
rtl/eider_sync.v
rtl/eider_clock_gate.v
models/ICGx1_ASAP7_75t_L.v
