# ====================================================================
# picture.tcl
# Small PNG of a placed or routed layout
# ====================================================================

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set layout_def   $::env(LAYOUT_DEF)
set picture      $::env(PICTURE)

read_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach master {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef [file join $platform_dir lef $master.lef]
}
read_def $layout_def

# The grid's straps hide the cells, and display controls need the GUI,
# which cannot write a file here. The session's copy loses its supply
# wires instead.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
save_image -resolution 0.25 $picture
