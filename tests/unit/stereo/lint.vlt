`verilator_config

// The clock gate model holds its enable in a latch
lint_off -rule LATCH -file "*/ICGx1_ASAP7_75t_L.v"

// The normalizing shift keeps only its low bits
lint_off -rule UNUSEDSIGNAL -file "*/eider_st_arith.v" -match "*'shifted'*"
