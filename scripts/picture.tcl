# ====================================================================
# picture.tcl
# Small PNG of a placed or routed layout
# ====================================================================

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set layout_def   [lindex $argv 0]
set picture      [lindex $argv 1]

read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach master {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef [file join $platform_dir lef $master.lef]
}
read_def $layout_def

# Grid layers above M7 hide the cells, so only the lower metals are drawn
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 0.25 $picture
