# Plain constraints of one mode

suppress_message STA 1140
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $::env(ODB_FILE)
read_spef -corner slow $::env(SPEF_FILE)
read_spef -corner fast $::env(SPEF_FILE)

# Read the mode's constraints behind the built trees
# With both corners loaded, each port budget counts from the register that
# lies nearest the mean clock arrival at both.
set ::clock_tree_built 1
set eider_mode $::env(MODE)
read_sdc $::env(CONSTRAINTS_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_sdc $::env(SDC_OUT)
puts "handoff_sdc: wrote $::env(SDC_OUT) in mode $eider_mode"
