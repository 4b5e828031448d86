# Release 1.5 change picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [glob $platform/lef/fakeram*.lef] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Highlight the touched nets
# Focused nets are the only ones drawn, which leaves the change over the
# cells alone.
set touched_file [open $::env(TOUCHED_FILE)]
set touched [regexp -all -inline {\S+} [read $touched_file]]
close $touched_file
set block [ord::get_db_block]
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_picture: no net $name"
    }
    gui::focus_net $net
    select -type Net -name $name -highlight 0
}

# Show the change between the status unit and the configuration unit
set options {}
foreach {control value} {
    Nets/Power false Nets/Ground false
    Layers/M6 false Layers/M7 false Layers/M8 false Layers/M9 false
    Instances/Physical/* false
} {
    lappend options -display_option [list $control $value]
}
save_image -area $::env(PICTURE_AREA) -width 1600 {*}$options $::env(IMAGE_FILE)
puts "eco_picture: wrote $::env(IMAGE_FILE)"
