# Layout picture for the README

source flow/config.tcl
read_lef $::tech_lef
read_lef $::cell_lef
foreach lef $::sram_lef {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# Signal wires hidden, so that the floorplan and the grid show
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -width $width \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Layers/TopMetal2 false} \
    $::env(IMAGE_FILE)
