# Routed layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [glob $platform/lef/fakeram*.lef] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Show the signal and clock wires over the cells, without the grid and fill
set options {}
foreach {control value} {
    Nets/Power false Nets/Ground false
    Layers/M8 false Layers/M9 false
    Instances/Physical/* false
} {
    lappend options -display_option [list $control $value]
}
save_image -resolution 0.25 {*}$options $::env(IMAGE_FILE)
puts "route_picture: wrote $::env(IMAGE_FILE)"
