# ====================================================================
# grid_rules.tcl
# Grid shapes at strap ends and stack pads
# ====================================================================

# Sourced by the route stage after global routing and its repair, so
# that the global routes and the repaired netlist stay as the grid
# stage left them. Only the detailed router needs these shapes.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------------
# Cut enclosure at strap ends
# --------------------------------------------------------------------

# The kit's wide power via rules draw no metal past a cut, and the grid
# builder trims straps at the macro halos, so a strap can be as narrow
# as its cuts. The kit asks 11 nm of metal on two opposite sides of
# each cut from V3 to V7, so such a strap is drawn 11 nm past its last
# cut at each end.
proc via_boxes {box} {
    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
    lassign [$box getViaXY] x y
    set boxes {}
    foreach via_box [$via getBoxes] {
        set layer [$via_box getTechLayer]
        lappend boxes [list [$layer getName] [$layer getType] \
            [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
            [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
    }
    return $boxes
}

set cut_enclosure [expr {round(0.011 * $dbu)}]
set enclosed_layers {M4 M5 M6 M7}
set extended 0
foreach net_name {VDD_AO VDD_DSP VSS} {
    set net [$block findNet $net_name]
    set cuts {}
    set narrow {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set metals {}
                set via_cuts {}
                foreach via_box [via_boxes $box] {
                    lassign $via_box layer type x_min y_min x_max y_max
                    if {$type eq "CUT"} {
                        lappend via_cuts [list $x_min $y_min $x_max $y_max]
                    } else {
                        lappend metals $layer
                    }
                }
                foreach cut $via_cuts {
                    lappend cuts [list $metals {*}$cut]
                }
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getName] ni $enclosed_layers} {
                continue
            }
            set across [expr {[$layer getDirection] eq "VERTICAL" ? [$box getDX] : [$box getDY]}]
            if {$across < 2 * $cut_enclosure + [$layer getWidth]} {
                lappend narrow [list $swire $box]
            }
        }
    }

    foreach strap $narrow {
        lassign $strap swire box
        set layer [$box getTechLayer]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set x_min [$box xMin]
        set y_min [$box yMin]
        set x_max [$box xMax]
        set y_max [$box yMax]
        set low  [expr {$vertical ? $y_min : $x_min}]
        set high [expr {$vertical ? $y_max : $x_max}]
        foreach cut $cuts {
            lassign $cut metals cut_x_min cut_y_min cut_x_max cut_y_max
            if {[$layer getName] ni $metals || $cut_x_min < $x_min || $cut_x_max > $x_max
                || $cut_y_min < $y_min || $cut_y_max > $y_max} {
                continue
            }
            set side [expr {$vertical ? min($cut_x_min - $x_min, $x_max - $cut_x_max)
                                      : min($cut_y_min - $y_min, $y_max - $cut_y_max)}]
            if {$side >= $cut_enclosure} {
                continue
            }
            set low  [expr {min($low, ($vertical ? $cut_y_min : $cut_x_min) - $cut_enclosure)}]
            set high [expr {max($high, ($vertical ? $cut_y_max : $cut_x_max) + $cut_enclosure)}]
        }
        if {$low == ($vertical ? $y_min : $x_min) && $high == ($vertical ? $y_max : $x_max)} {
            continue
        }
        set wire_type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        if {$vertical} {
            odb::dbSBox_create $swire $layer $x_min $low $x_max $high $wire_type
        } else {
            odb::dbSBox_create $swire $layer $low $y_min $high $y_max $wire_type
        }
        incr extended
        puts [format "grid: %s %s strap at (%.3f, %.3f) um drawn from %.3f to %.3f um" \
            $net_name [$layer getName] [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}] \
            [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
    }
}
puts "grid: $extended narrow straps drawn past their end cuts"

# --------------------------------------------------------------------
# Keep-out beside the stack pads on M3
# --------------------------------------------------------------------

# The kit asks 25 nm between an edge of 36 nm or less and a longer
# edge. A rail stack's M3 pad is 34 nm tall, and the router keeps only
# its 18 nm spacing from the pad's sides to a wire on the next track.
# A routing blockage 7 nm wider than each such pad keeps those wires at
# 25 nm. A taller pad would bring the wire ends on its own tracks within
# 25 nm of its top and bottom.
set short_edge  [expr {round(0.036 * $dbu)}]
set pad_keepout [expr {round(0.007 * $dbu)}]
set m3_layer    [[ord::get_db_tech] findLayer M3]
set pads {}
foreach net_name {VDD_AO VDD_DSP VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            foreach via_box [via_boxes $box] {
                lassign $via_box layer type x_min y_min x_max y_max
                if {$layer ne "M3" || $y_max - $y_min > $short_edge || $x_max - $x_min <= $short_edge} {
                    continue
                }
                # A stack's pads on M3 share one centre, and the widest is kept
                set key [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]]
                if {[dict exists $pads $key]} {
                    lassign [dict get $pads $key] other_x_min other_y_min other_x_max other_y_max
                    set x_min [expr {min($x_min, $other_x_min)}]
                    set y_min [expr {min($y_min, $other_y_min)}]
                    set x_max [expr {max($x_max, $other_x_max)}]
                    set y_max [expr {max($y_max, $other_y_max)}]
                }
                dict set pads $key [list $x_min $y_min $x_max $y_max]
            }
        }
    }
}
dict for {key pad} $pads {
    lassign $pad x_min y_min x_max y_max
    odb::dbObstruction_create $block $m3_layer [expr {$x_min - $pad_keepout}] $y_min \
        [expr {$x_max + $pad_keepout}] $y_max
}
puts "grid: [dict size $pads] M3 stack pads kept [format %.3f [expr {double($pad_keepout) / $dbu}]] um wider for the router"
