# ====================================================================
# spares.tcl
# Spare-cell clusters on both supplies
# ====================================================================

# Sourced by place.tcl after the chains are stitched, so no spare flop
# joins a chain. Every cell takes its supply pins here, because gates
# and ties are dont_touch from then on.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set fence [lindex [[$block findRegion $dsp_region] getBoundaries] 0]
set dsp_group [$block findGroup $dsp_region]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# --------------------------------------------------------------------
# Blocked areas
# --------------------------------------------------------------------

set macro_boxes {}
set dsp_macro_floor [$fence yMax]
set coef_macro_east [$core xMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    if {[string match "${dsp_instance}.*" [$inst getName]]} {
        set dsp_macro_floor [expr {min($dsp_macro_floor, [$box yMin])}]
    } else {
        set coef_macro_east [expr {max($coef_macro_east, [$box xMax])}]
    }
}

set core_x0  [microns [$core xMin]]
set core_y0  [microns [$core yMin]]
set core_x1  [microns [$core xMax]]
set core_y1  [microns [$core yMax]]
set fence_x0 [microns [$fence xMin]]
set fence_y0 [microns [$fence yMin]]
set fence_x1 [microns [$fence xMax]]
set macro_y0 [microns $dsp_macro_floor]
set column_x [expr {([microns $coef_macro_east] + $fence_x0) / 2.0}]

# Cluster size from its mix, in rows of at most spare_row_width
set row_height 0.27
proc cluster_size {mix} {
    global spare_row_width row_height
    set rows 0
    set row_used [microns [[[ord::get_db] findMaster $::spare_tie_master] getWidth]]
    set width $row_used
    foreach {kind master_name count} $mix {
        set cell_width [microns [[[ord::get_db] findMaster $master_name] getWidth]]
        for {set i 0} {$i < $count} {incr i} {
            if {$row_used + $cell_width > $spare_row_width} {
                incr rows
                set row_used 0.0
            }
            set row_used [expr {$row_used + $cell_width}]
            set width [expr {max($width, $row_used)}]
        }
    }
    return [list $width [expr {($rows + 1) * $row_height}]]
}
set spare_mixes [dict create ao $spare_mix_ao dsp $spare_mix_dsp]
set cluster_sizes [dict create ao [cluster_size $spare_mix_ao] dsp [cluster_size $spare_mix_dsp]]

# A cluster fits where its box, with a margin, lies in its domain's
# area and clear of every macro and its halo.
proc cluster_fits {domain x y} {
    global cluster_sizes macro_boxes macro_halo
    global core_x0 core_y0 core_x1 core_y1 fence_x0 fence_y0 fence_x1 macro_y0
    lassign [dict get $cluster_sizes $domain] cluster_width cluster_height
    set margin 1.0
    set x0 [expr {$x - $cluster_width / 2.0 - $margin}]
    set x1 [expr {$x + $cluster_width / 2.0 + $margin}]
    set y0 [expr {$y - $cluster_height / 2.0 - $margin}]
    set y1 [expr {$y + $cluster_height / 2.0 + $margin}]
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        return 0
    }
    set in_dsp_area [expr {$x0 > $fence_x0 && $y0 > $fence_y0 && $x1 < $fence_x1}]
    set clear_of_fence [expr {$x1 < $fence_x0 || $y1 < $fence_y0}]
    if {$domain eq "dsp" ? !$in_dsp_area : !$clear_of_fence} {
        return 0
    }
    foreach box $macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {$x1 > $mx0 - $macro_halo && $x0 < $mx1 + $macro_halo
            && $y1 > $my0 - $macro_halo && $y0 < $my1 + $macro_halo} {
            return 0
        }
    }
    return 1
}

# Nearest place that fits, searched on rings of 1 um
proc free_place {domain x y} {
    for {set ring 0} {$ring <= 30} {incr ring} {
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            for {set dy -$ring} {$dy <= $ring} {incr dy} {
                if {max(abs($dx), abs($dy)) != $ring} {
                    continue
                }
                if {[cluster_fits $domain [expr {$x + $dx}] [expr {$y + $dy}]]} {
                    return [list [expr {$x + $dx}] [expr {$y + $dy}]]
                }
            }
        }
    }
    error "spares: no place for a $domain cluster near $x $y"
}

# Cell area in bins of 1 um from global placement. A cluster goes to
# the emptiest place that fits near its aim, so legalization pushes the
# least logic aside. DSP clusters may move further, because the region
# is placed near 69%, and one in the mode matrix's dense rows left a
# gcell edge over capacity at global route when it moved 4 um. The
# always-on region is placed near a third and its clusters stay at
# their units and grid points.
set occupied [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [$inst getLocation] x y
    set key "[expr {int($x / $dbu)}],[expr {int($y / $dbu)}]"
    dict incr occupied $key [expr {[$master getWidth] * [$master getHeight]}]
}

proc occupied_area {domain x y} {
    global cluster_sizes occupied
    lassign [dict get $cluster_sizes $domain] cluster_width cluster_height
    set area 0
    for {set i [expr {int($x - $cluster_width / 2.0 - 1.0)}]} {$i <= int($x + $cluster_width / 2.0 + 1.0)} {incr i} {
        for {set j [expr {int($y - $cluster_height / 2.0 - 1.0)}]} {$j <= int($y + $cluster_height / 2.0 + 1.0)} {incr j} {
            if {[dict exists $occupied "$i,$j"]} {
                incr area [dict get $occupied "$i,$j"]
            }
        }
    }
    return $area
}

proc emptiest_place {domain x y reach} {
    lassign [free_place $domain $x $y] x y
    set best [list $x $y]
    set best_area [occupied_area $domain $x $y]
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
        for {set dy -$reach} {$dy <= $reach} {incr dy} {
            set try_x [expr {$x + $dx}]
            set try_y [expr {$y + $dy}]
            if {![cluster_fits $domain $try_x $try_y]} {
                continue
            }
            set area [occupied_area $domain $try_x $try_y]
            if {$area < $best_area} {
                set best [list $try_x $try_y]
                set best_area $area
            }
        }
    }
    return $best
}

# --------------------------------------------------------------------
# Cluster places
# --------------------------------------------------------------------

proc centroid {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $insts]
    return [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
}

proc insts_matching {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Tracker's record queue, the output multiplexer that drives the FIFO
# write port, the port itself and the FIFO's read side, found from
# their registers
set queue_registers [concat [insts_matching u_track.entry_*] [insts_matching u_track.head_pointer*]]
set write_registers [insts_matching u_fifo.staged_data*]
set output_mux {}
foreach register $write_registers {
    set driver [[[$register findITerm D] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
        lappend output_mux [$driver getInst]
    }
}
set read_registers [insts_matching u_fifo.data_register*]
if {[llength $queue_registers] == 0 || [llength $write_registers] == 0 || [llength $output_mux] == 0 || [llength $read_registers] == 0} {
    error "spares: FIFO write or read registers not found"
}
lassign [centroid $queue_registers] queue_x queue_y
lassign [centroid $output_mux] mux_x mux_y
lassign [centroid $write_registers] write_x write_y
lassign [centroid $read_registers] read_x read_y

# Each entry: domain, clock net, x, y, purpose
set clusters {}
lassign $spare_dsp_grid columns rows
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {$fence_x0 + ($fence_x1 - $fence_x0) * ($i + 0.5) / $columns}]
        set y [expr {$fence_y0 + ($macro_y0 - $fence_y0) * ($j + 0.5) / $rows}]
        lappend clusters [list dsp dsp $x $y "DSP grid"]
    }
}
lassign $spare_strip_grid columns rows
for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {$core_x0 + ($core_x1 - $core_x0) * ($i + 0.5) / $columns}]
        set y [expr {$core_y0 + ($fence_y0 - $core_y0) * ($j + 0.5) / $rows}]
        set clock [expr {$x > $read_x ? "clk_wfm" : "clk_eng"}]
        lappend clusters [list ao $clock $x $y "strip grid"]
    }
}
for {set j 0} {$j < $spare_column_rows} {incr j} {
    set y [expr {$fence_y0 + ($core_y1 - $fence_y0) * ($j + 0.5) / $spare_column_rows}]
    lappend clusters [list ao clk_eng $column_x $y "column"]
}
lappend clusters [list ao clk_eng $queue_x [expr {$queue_y + 1.5}] "tracker record queue"]
lappend clusters [list ao clk_eng $queue_x [expr {$queue_y - 1.5}] "tracker record queue"]
lappend clusters [list ao clk_eng $mux_x [expr {$mux_y + 2.0}] "tracker output multiplexer"]
lappend clusters [list ao clk_eng $mux_x [expr {$mux_y - 2.0}] "tracker output multiplexer"]
lappend clusters [list ao clk_eng $write_x $write_y "FIFO write port"]
lappend clusters [list ao clk_wfm $read_x $read_y "FIFO read side"]

# --------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------

set clock_nets [dict create \
    clk_eng [$block findNet clk_eng] \
    clk_wfm [$block findNet clk_wfm] \
    dsp     [[[$block findInst u_dsp_gate.u_icg] findITerm GCLK] getNet]]
dict for {name net} $clock_nets {
    if {$net eq "NULL"} {
        error "spares: clock net $name not found"
    }
}
set supply_nets [dict create \
    ao  [list [$block findNet VDD_AO] [$block findNet VSS]] \
    dsp [list [$block findNet VDD_DSP] [$block findNet VSS]]]

proc connect_cell_supplies {inst domain} {
    lassign [dict get $::supply_nets $domain] power ground
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER"} {
            $iterm connect $power
        } elseif {$type eq "GROUND"} {
            $iterm connect $ground
        }
    }
}

set tie_master [[ord::get_db] findMaster $spare_tie_master]
set numbers {ao 0 dsp 0}
set spare_cells 0
set spare_flops 0
foreach cluster $clusters {
    lassign $cluster domain clock x y purpose
    set reach [expr {$purpose eq "DSP grid" ? $spare_search_dsp : $spare_search_ao}]
    lassign [emptiest_place $domain $x $y $reach] x y
    set number [dict get $numbers $domain]
    dict incr numbers $domain
    set prefix spare_${domain}_${number}

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo]
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]

    foreach {kind master_name count} [dict get $spare_mixes $domain] {
        set master [[ord::get_db] findMaster $master_name]
        for {set i 0} {$i < $count} {incr i} {
            set name [expr {$count > 1 ? "${prefix}_${kind}[format %c [expr {97 + $i}]]" : "${prefix}_${kind}"}]
            set inst [odb::dbInst_create $block $master $name]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {$pin eq "CLK"} {
                    $iterm connect [dict get $clock_nets $clock]
                } else {
                    $iterm connect $tie_net
                }
            }
            if {$kind eq "flop"} {
                incr spare_flops
            }
            lappend cells $inst
        }
    }

    # Cells in rows of the cluster's width, from its lower left corner
    lassign [dict get $cluster_sizes $domain] cluster_width cluster_height
    set left   [expr {$x - $cluster_width / 2.0}]
    set bottom [expr {$y - $cluster_height / 2.0}]
    set row_x  0.0
    set row    0
    foreach inst $cells {
        set width [microns [[$inst getMaster] getWidth]]
        if {$row_x + $width > $spare_row_width} {
            incr row
            set row_x 0.0
        }
        $inst setLocation [expr {round(($left + $row_x) * $dbu)}] [expr {round(($bottom + $row * $row_height) * $dbu)}]
        $inst setPlacementStatus PLACED
        set row_x [expr {$row_x + $width}]
        lassign [$inst getLocation] cell_x cell_y
        dict incr occupied "[expr {int($cell_x / $dbu)}],[expr {int($cell_y / $dbu)}]" \
            [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
        if {$domain eq "dsp"} {
            $dsp_group addInst $inst
        }
        connect_cell_supplies $inst $domain
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
        incr spare_cells
    }
    $tie_net setDoNotTouch 1
    puts [format "spares: %-14s at %6.1f %6.1f on %-7s %s" $prefix $x $y $clock $purpose]
}
puts "spares: $spare_cells cells in [llength $clusters] clusters ([dict get $numbers dsp] on VDD_DSP, [dict get $numbers ao] on VDD_AO), $spare_flops flops"
