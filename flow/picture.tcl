# ============================================================================
# picture.tcl  Layout picture from a DEF
# ============================================================================
source [file join [file dirname [info script]] settings.tcl]

set stage [flow_setting FLOW_STAGE place]
set image [flow_setting FLOW_IMAGE $results_dir/$stage.png]

foreach lef $lef_files {
    read_lef $lef
}
read_def $results_dir/$stage.def

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true
save_image -resolution 2.0 $image
puts "picture: $image"
