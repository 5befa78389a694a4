# ====================================================================
# pdn_margin.tcl
# Second macro straps and clock-buffer rail stacks
# ====================================================================

set flow_dir [file dirname [info script]]
source [file join $flow_dir config.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
}
read_db [file join $results_dir 4_cts.odb]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

if {![info exists margin_macros]} {
    puts "FAULT level $level has no grid margin settings"
    exit 1
}

# --------------------------------------------------------------------
# Shapes of the grid as built
# --------------------------------------------------------------------

# Straps by layer: net, x and y extents in database units
proc grid_straps {layer_name} {
    set block [ord::get_db_block]
    set straps {}
    foreach net_name {VDD_AO VDD_DSP VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                    lappend straps [list $net_name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
                }
            }
        }
    }
    return $straps
}

# Cuts from M2 up, which only the rail stacks hold
proc rail_cuts {net_name} {
    set block [ord::get_db_block]
    set cuts {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            if {[[$via getBottomLayer] getName] eq "M2"} {
                lappend cuts [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    return $cuts
}

# Every supply shape, keyed by net and box
proc grid_shapes {} {
    set block [ord::get_db_block]
    set shapes {}
    foreach net_name {VDD_AO VDD_DSP VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                lappend shapes [list $net_name $box]
            }
        }
    }
    return $shapes
}

proc shape_key {net_name box} {
    set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
    return "$net_name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc overlaps {low high others_low others_high clearance} {
    return [expr {$low < $others_high + $clearance && $high > $others_low - $clearance}]
}

set_voltage_domain -name CORE -power VDD_AO -ground VSS
set_voltage_domain -name DSP -region ${dsp_region}_GRID -power VDD_DSP -ground VSS
define_pdn_grid -name built_grid -existing

# --------------------------------------------------------------------
# Second pairs over the macros
# --------------------------------------------------------------------

# A new pair stands half a pitch from a pair of the grid, inside the
# macro, clear of its pin column and of every strap on the layer.
# Clock nets that must cross a macro keep its upper layer free.
proc trunk_boxes {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set drives_tree 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] == 0
                && [string match *_clock_buffer* [[$iterm getInst] getName]] == 0
                && [[[$iterm getInst] getMaster] getName] in $::clock_buffers} {
                set drives_tree 1
            }
        }
        if {$drives_tree} {
            set box [$net getTermBBox]
            lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
    }
    return $boxes
}

# Width, spacing within a pair and pitch of each layer's straps
set strap_sizes {}
foreach {layer direction width spacing pitch offset} $lower_straps {
    dict set strap_sizes $layer [list $width $spacing $pitch]
}

set trunks [trunk_boxes]
set new_pairs 0
set skipped_for_trunk 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]

    # Pin column of the macro
    set pin_low  [$box xMax]
    set pin_high [$box xMin]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_low  [expr {min($pin_low, [$pin_box xMin])}]
        set pin_high [expr {max($pin_high, [$pin_box xMax])}]
    }

    set stripes {}
    foreach {layer patterns} $margin_macros {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        lassign [dict get $strap_sizes $layer] width spacing pitch
        set width_dbu [expr {round($width * $dbu)}]
        set pair_dbu  [expr {round((2 * $width + $spacing) * $dbu)}]
        set half_dbu  [expr {round($pitch * $dbu / 2)}]
        set clearance [expr {[dict exists $margin_pin_clearance $layer] ? [dict get $margin_pin_clearance $layer] : 0.0}]
        set clear_dbu [expr {round($clearance * $dbu)}]
        set layer_straps [grid_straps $layer]
        set starts {}
        foreach strap $layer_straps {
            lassign $strap net_name low high bottom top
            if {$net_name ne "VSS" || $top <= [$box yMin] || $bottom >= [$box yMax]} {
                continue
            }
            foreach start [list [expr {$low - $half_dbu}] [expr {$low + $half_dbu}]] {
                set end [expr {$start + $pair_dbu}]
                if {$start < [$box xMin] || $end > [$box xMax]} {
                    continue
                }
                if {$clear_dbu > 0 && [overlaps $start $end $pin_low $pin_high $clear_dbu]} {
                    continue
                }
                set free 1
                foreach other $layer_straps {
                    lassign $other unused other_low other_high other_bottom other_top
                    if {$other_top > [$box yMin] && $other_bottom < [$box yMax]
                        && [overlaps $start $end $other_low $other_high $width_dbu]} {
                        set free 0
                    }
                }
                if {$free && $layer eq [lindex [split $clock_trunk_layers -] end]} {
                    foreach trunk $trunks {
                        lassign $trunk trunk_low trunk_high trunk_bottom trunk_top
                        if {$trunk_bottom < [$box yMin] && $trunk_top > [$box yMax]
                            && [overlaps $start $end $trunk_low $trunk_high 0]} {
                            set free 0
                            incr skipped_for_trunk
                        }
                    }
                }
                if {$free} {
                    dict set starts $start 1
                }
            }
        }
        set starts [lsort -integer [dict keys $starts]]
        if {[llength $starts] == 0} {
            continue
        }

        # One stripe rule per macro and layer, so the starts must lie on
        # one pitch
        set first [lindex $starts 0]
        set count [llength $starts]
        set pitch_dbu [expr {round($pitch * $dbu)}]
        if {[lindex $starts end] - $first != ($count - 1) * $pitch_dbu} {
            puts "FAULT $name: $layer pairs at [lmap start $starts {um $start}] are not on one pitch"
            exit 1
        }
        set offset [expr {[um [expr {$first - [$box xMin]}]] + $width / 2}]
        lappend stripes [list $layer $width $spacing $pitch $offset $count]
        incr new_pairs $count
        puts [format "grid: %s %s pair at %s um" $name $layer \
            [join [lmap start $starts {format %.3f [um $start]}] ", "]]
    }
    if {[llength $stripes] == 0} {
        continue
    }

    set domain [expr {[$inst getGroup] ne "NULL" ? "DSP" : "CORE"}]
    set grid "margin_$name"
    define_pdn_grid -name $grid -macro -instances [list $name] -grid_over_boundary \
        -voltage_domains $domain
    foreach stripe $stripes {
        lassign $stripe layer width spacing pitch offset count
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
            -pitch $pitch -offset [format %.3f $offset] -number_of_straps $count
    }
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    # Tighter default via arrays break the V6 and V8 spacing rules
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8}
}
puts "grid: $new_pairs second pairs over the macros, $skipped_for_trunk places left to clock trunks"

# --------------------------------------------------------------------
# Rail stacks at the macro clock buffers
# --------------------------------------------------------------------

# The rows end at the macro halo, where the macro clock buffers stand,
# and the nearest strap of the net often crosses no row there. A short
# M5 strap over the buffer joins its rails to the nearest M6 strap of
# the net, through the grid's own rail stack.
set m6_straps  [grid_straps M6]
set m5_straps  [grid_straps M5]
lassign [dict get $strap_sizes M5] margin_stack_width margin_stack_spacing
set stack_dbu  [expr {round($margin_stack_reach * $dbu)}]
set cuts_by_net {}
foreach net_name {VDD_AO VDD_DSP VSS} {
    dict set cuts_by_net $net_name [rail_cuts $net_name]
}
set stack_pair [expr {round((2 * $margin_stack_width + $margin_stack_spacing) * $dbu)}]
set site        [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set m5_layer    [[ord::get_db_tech] findLayer M5]
set stack_wires {}
set stack_boxes {}
set stacks 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set power_net [expr {[$inst getGroup] ne "NULL" ? "VDD_DSP" : "VDD_AO"}]
    set domain    [expr {[$inst getGroup] ne "NULL" ? "DSP" : "CORE"}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} {
            continue
        }
        set buffer ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set buffer [$driver getInst]
            }
        }
        if {$buffer eq ""} {
            puts "FAULT [$inst getName]/[[$iterm getMTerm] getName] has no clock buffer"
            exit 1
        }
        set box [$buffer getBBox]
        set center [expr {([$box xMin] + [$box xMax]) / 2}]

        # Nets with no rail stack within reach of the buffer
        set nets {}
        foreach net_name [list VSS $power_net] {
            set near 0
            foreach cut [dict get $cuts_by_net $net_name] {
                lassign $cut low high bottom top
                if {abs(($low + $high) / 2 - $center) <= $stack_dbu
                    && $top > [$box yMin] - $row_height && $bottom < [$box yMax] + $row_height} {
                    set near 1
                }
            }
            if {!$near} {
                lappend nets $net_name
            }
        }
        if {[llength $nets] == 0} {
            continue
        }

        # Row span under the buffer, to keep the straps over the rails
        set row_low  [$box xMin]
        set row_high [$box xMax]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] == [$box yMin] && [$row_box xMin] <= $center && [$row_box xMax] >= $center} {
                set row_low  [$row_box xMin]
                set row_high [$row_box xMax]
            }
        }
        set span [expr {[llength $nets] == 2 ? $stack_pair : round($margin_stack_width * $dbu)}]
        set start [expr {$center - $span / 2}]
        set start [expr {min(max($start, $row_low), $row_high - $span)}]

        # Reach past the outer rails, to enclose their cuts, and to the
        # nearest M6 strap of each net
        set bottom [expr {[$box yMin] - $site_width}]
        set top    [expr {[$box yMax] + $site_width}]
        foreach net_name $nets {
            set best ""
            foreach strap $m6_straps {
                lassign $strap strap_net low high strap_bottom strap_top
                if {$strap_net ne $net_name || $low > $start || $high < $start + $span} {
                    continue
                }
                set distance [expr {abs(($strap_bottom + $strap_top) / 2 - ([$box yMin] + [$box yMax]) / 2)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $strap_bottom $strap_top]
                }
            }
            if {$best eq ""} {
                puts "FAULT no M6 strap of $net_name over [$buffer getName]"
                exit 1
            }
            set bottom [expr {min($bottom, [lindex $best 1])}]
            set top    [expr {max($top, [lindex $best 2])}]
        }

        # Nearest place clear of the M5 straps, within the row
        set clear_dbu [expr {round($margin_stack_spacing * $dbu)}]
        set placed ""
        for {set move 0} {$move <= $stack_dbu && $placed eq ""} {incr move $site_width} {
            foreach candidate [list [expr {$start - $move}] [expr {$start + $move}]] {
                if {$placed ne "" || $candidate < $row_low || $candidate + $span > $row_high} {
                    continue
                }
                set free 1
                foreach strap $m5_straps {
                    lassign $strap strap_net low high strap_bottom strap_top
                    if {$strap_top > $bottom && $strap_bottom < $top
                        && [overlaps $candidate [expr {$candidate + $span}] $low $high $clear_dbu]} {
                        set free 0
                    }
                }
                if {$free} {
                    set placed $candidate
                }
            }
        }
        if {$placed eq ""} {
            puts "FAULT no room for a rail stack at [$buffer getName]"
            exit 1
        }
        set start $placed

        # Straps at the grid's own width, one per net
        set low $start
        foreach net_name [lsort $nets] {
            if {![dict exists $stack_wires $net_name]} {
                dict set stack_wires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
            }
            set high [expr {$low + round($margin_stack_width * $dbu)}]
            odb::dbSBox_create [dict get $stack_wires $net_name] $m5_layer $low $bottom $high $top STRIPE
            lappend stack_boxes [list $net_name $low $high $bottom $top]
            set low [expr {$high + round($margin_stack_spacing * $dbu)}]
        }
        foreach net_name $nets {
            dict lappend cuts_by_net $net_name [list $start [expr {$start + $span}] $bottom $top]
        }
        lappend m5_straps [list $nets $start [expr {$start + $span}] $bottom $top]
        incr stacks [llength $nets]
        puts [format "grid: rail stack of %s at (%.3f, %.3f) um, %.3f to %.3f um" \
            [join $nets " and "] [um $start] [um [$box yMin]] [um $bottom] [um $top]]
    }
}
puts "grid: $stacks rail stacks at macro clock buffers"

# The stacks take the grid's own rail and strap connections. The rule
# applies to the whole built grid, so cuts that it adds away from the
# new straps are taken out again, and the grid stays as built there.
add_pdn_connect -grid built_grid -layers {M2 M5} -max_columns 2
add_pdn_connect -grid built_grid -layers {M5 M6}

set shapes_before {}
foreach shape [grid_shapes] {
    dict set shapes_before [shape_key {*}$shape] 1
}
pdngen -failed_via_report [file join $results_dir 4_grid_failed_vias.rpt]

set shapes_after {}
foreach shape [grid_shapes] {
    dict set shapes_after [shape_key {*}$shape] 1
}
foreach key [dict keys $shapes_before] {
    if {![dict exists $shapes_after $key]} {
        puts "FAULT the grid builder took out $key"
        exit 1
    }
}

set new_straps $stack_boxes
set shape_lines {}
foreach strap $stack_boxes {
    lassign $strap net_name low high bottom top
    lappend shape_lines [format "stack %s M5 %.3f %.3f %.3f %.3f" $net_name [um $low] [um $bottom] [um $high] [um $top]]
}
set new_vias {}
foreach shape [grid_shapes] {
    lassign $shape net_name box
    if {[dict exists $shapes_before [shape_key $net_name $box]]} {
        continue
    }
    if {[$box isVia]} {
        lappend new_vias [list $net_name $box]
    } elseif {[[$box getTechLayer] getName] ni {M5 M7}} {
        puts "FAULT new [[$box getTechLayer] getName] shape of $net_name"
        exit 1
    } else {
        lappend new_straps [list $net_name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        lappend shape_lines [format "pair %s %s %.3f %.3f %.3f %.3f" $net_name [[$box getTechLayer] getName] \
            [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set kept_vias {}
set dropped 0
foreach via $new_vias {
    lassign $via net_name box
    set on_strap 0
    foreach strap $new_straps {
        lassign $strap strap_net low high bottom top
        if {$strap_net eq $net_name && [$box xMin] >= $low && [$box xMax] <= $high
            && [$box yMin] >= $bottom && [$box yMax] <= $top} {
            set on_strap 1
        }
    }
    if {$on_strap} {
        lappend kept_vias $via
    } else {
        odb::dbSBox_destroy $box
        incr dropped
    }
}
puts "grid: [llength $kept_vias] new cuts on the new straps, $dropped elsewhere taken out"

# Every stack must reach its rails and its M6 strap
foreach strap $stack_boxes {
    lassign $strap net_name low high bottom top
    set layers {}
    foreach via $kept_vias {
        lassign $via via_net box
        if {$via_net eq $net_name && [$box xMin] >= $low && [$box xMax] <= $high
            && [$box yMin] >= $bottom && [$box yMax] <= $top} {
            set via_object [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            dict incr layers [[$via_object getBottomLayer] getName]
        }
    }
    puts [format "grid: stack of %s at %.3f um, cuts by lower layer: %s" $net_name [um $low] $layers]
    if {![dict exists $layers M2] || ![dict exists $layers M5]} {
        puts "FAULT stack of $net_name at [um $low] um is not joined to its rails and M6 strap"
        exit 1
    }
}

# --------------------------------------------------------------------
# Checks and results
# --------------------------------------------------------------------

foreach net {VDD_AO VDD_DSP VSS} {
    check_power_grid -net $net
}

# New straps for the record, which lists the sign-off DRC windows that
# hold them
set handle [open [file join $results_dir 4_grid_shapes.txt] w]
puts $handle "# part net layer x_min y_min x_max y_max (um)"
foreach line $shape_lines {
    puts $handle $line
}
close $handle

write_db [file join $results_dir 4_grid.odb]
write_def [file join $results_dir 4_grid.def]
