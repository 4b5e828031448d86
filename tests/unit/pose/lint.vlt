`verilator_config

// The clock gate model holds its enable in a latch
lint_off -rule LATCH -file "*/ICGx1_ASAP7_75t_L.v"

// Leave the unused product bits of the solve step to its own unit
lint_off -rule UNUSEDSIGNAL -file "*/eider_pstep_*.v"
