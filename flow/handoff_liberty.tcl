# Block timing model at one corner

foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Read the functional constraints behind the built trees
# The port delays count from the mean clock arrival at the registers, which
# the constraints measure only once the trees are marked as built.
set ::clock_tree_built 1
set eider_mode func
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
puts "handoff_liberty: $::env(CORNER_NAME) corner"
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name eider_rtt_$::env(CORNER_NAME) $::env(LIBERTY_FILE)
puts "handoff_liberty: wrote $::env(LIBERTY_FILE)"
