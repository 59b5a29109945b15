# Layout picture of a level

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $::env(PICTURE_MACRO_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Show the cells and macros with the routing of the named layers; all wiring would hide the placement.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $::env(PICTURE_LAYERS)} { lappend options -display_option [list "Layers/[$layer getName]" false] }
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}

# A clock picture shows the clock nets alone among the wiring.
if {[info exists ::env(PICTURE_CLOCK)]} {
    foreach group {Signal Reset} { lappend options -display_option [list Nets/$group false] }
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_FILE)
puts "wrote $::env(PICTURE_FILE)"
