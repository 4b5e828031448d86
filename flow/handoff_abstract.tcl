# Block abstract

read_db $::env(ODB_FILE)

# Write pins and merged obstructions
# Every signal pin lies on M4 or M5 at the die edge, and the supply pins are
# the M9 straps. The M8 straps stand as obstructions.
write_abstract_lef $::env(LEF_FILE)
puts "handoff_abstract: wrote $::env(LEF_FILE)"
