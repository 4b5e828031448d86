# Write a saved layout as DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [glob $platform/lef/fakeram*.lef] {
    read_lef $lef
}
read_db $::env(ODB_FILE)
write_def $::env(DEF_FILE)
puts "write_def: wrote $::env(DEF_FILE)"
