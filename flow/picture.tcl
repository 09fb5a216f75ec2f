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

# Rails and stripes hide the cells, so only the top straps are drawn
save_image -resolution 2.0 \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/Via1 false} \
    -display_option {Layers/Via2 false} \
    -display_option {Layers/Via3 false} \
    -display_option {Layers/Via4 false} \
    -display_option {Layers/TopVia1 false} \
    $image
puts "picture: $image"
