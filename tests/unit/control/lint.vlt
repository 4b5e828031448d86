`verilator_config

// The clock gate model holds its enable in a latch
lint_off -rule LATCH -file "*/ICGx1_ASAP7_75t_L.v"
