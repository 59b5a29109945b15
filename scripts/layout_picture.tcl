# Layout picture of a level

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $::env(PICTURE_MACRO_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Show the cells and macros over the top signal layer alone; all wiring would hide the placement.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/$::env(PICTURE_LAYER)" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
puts "wrote $::env(PICTURE_FILE)"
