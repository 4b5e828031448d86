# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [glob $platform/lef/fakeram*.lef] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Show cells, macros and pins without the grid and the wires
set options {}
foreach {control value} {
    Nets/Power false Nets/Ground false Nets/Signal false Nets/Clock false
    Layers/M5 false Layers/M6 false Layers/M7 false Layers/M8 false Layers/M9 false
    Instances/Physical/* false
} {
    lappend options -display_option [list $control $value]
}
save_image -resolution 0.25 {*}$options $::env(IMAGE_FILE)
puts "picture: wrote $::env(IMAGE_FILE)"
