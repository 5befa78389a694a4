# ====================================================================
# eco.tcl
# Router markers mended on the routed layout
# ====================================================================

set flow_dir [file dirname [info script]]
source [file join $flow_dir config.tcl]
source [file join $flow_dir supplies.tcl]
set_thread_count $thread_count

set faults {}
proc fault {message} {
    global faults
    puts "FAULT $message"
    lappend faults $message
}

# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
}
read_db [file join $results_dir 5_route.odb]
set block [ord::get_db_block]

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_trunk_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# --------------------------------------------------------------------
# Markers
# --------------------------------------------------------------------

# Signal nets named by the router's markers; supply nets are fixed
proc marker_nets {marker_file} {
    set block [ord::get_db_block]
    set count 0
    set nets {}
    set handle [open $marker_file]
    while {[gets $handle line] >= 0} {
        if {[regexp {bbox = } $line]} {
            incr count
        }
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets $name $net
            }
        }
    }
    close $handle
    return [list $count [dict values $nets] [marker_boxes $marker_file]]
}

# Marker boxes in um, from the lines that give them
proc marker_boxes {marker_file} {
    set boxes {}
    set handle [open $marker_file]
    while {[gets $handle line] >= 0} {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [list $x1 $y1 $x2 $y2]
        }
    }
    close $handle
    return $boxes
}

# Signal nets on pins within a distance of any marker box, so that the
# marked nets' neighbours are routed again with them
proc neighbour_nets {boxes distance} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set nets {}
    foreach box $boxes {
        lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
        set margin [expr {round($distance * $dbu)}]
        set x1 [expr {$x1 - $margin}]
        set y1 [expr {$y1 - $margin}]
        set x2 [expr {$x2 + $margin}]
        set y2 [expr {$y2 + $margin}]
        foreach inst [$block getInsts] {
            set inst_box [$inst getBBox]
            if {[$inst_box xMin] > $x2 || [$inst_box xMax] < $x1 || [$inst_box yMin] > $y2 || [$inst_box yMax] < $y1} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                set pin_box [$iterm getBBox]
                if {[$pin_box xMin] > $x2 || [$pin_box xMax] < $x1 || [$pin_box yMin] > $y2 || [$pin_box yMax] < $y1} {
                    continue
                }
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

set report_dir [file join $results_dir 5_eco]
file mkdir $report_dir
lassign [marker_nets [file join $results_dir 5_route markers.rpt]] markers nets boxes
puts "eco: $markers router markers on [llength $nets] signal nets after detailed route"

# --------------------------------------------------------------------
# Reroute
# --------------------------------------------------------------------

# Each round takes the marked nets' wires away and routes them again
# beside the rest. A net whose pin access failed once often takes
# another access point when its neighbours are already in place. Two
# nets on neighbouring macro pins can meet again in the same place
# round after round, so from the second round the nets on pins near
# each marker go too, within a distance that grows by round.
set eco_neighbour_distances {1.0 3.0}
set round 0
while {$markers > 0 && $round < $eco_rounds} {
    incr round
    if {$round > 1} {
        set distance [lindex $eco_neighbour_distances [expr {$round - 2}]]
        set marked [llength $nets]
        set nets [lsort -unique [concat $nets [neighbour_nets $boxes $distance]]]
        puts "eco: round $round adds [expr {[llength $nets] - $marked}] nets on pins within $distance um of a marker"
    }
    global_route -start_incremental
    foreach net $nets {
        puts "eco: round $round reroutes [$net getName]"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set marker_file [file join $report_dir markers_$round.rpt]
    set_thread_count $route_threads
    detailed_route -output_drc $marker_file \
        -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
        -verbose 1
    set_thread_count $thread_count
    if {![file exists $marker_file]} {
        fault "routing: the router wrote no marker report"
        break
    }
    lassign [marker_nets $marker_file] markers nets boxes
    puts "eco: $markers router markers after round $round"
}
if {$markers > 0} {
    fault "routing: $markers router violations after $round rounds"
}

lassign [connect_supplies $dsp_region] dsp_supplied ao_supplied misplaced
if {$misplaced > 0} {
    fault "supplies: $misplaced cells on the wrong side of the fence"
}

write_db  [file join $results_dir 5_eco.odb]
write_def [file join $results_dir 5_eco.def]

if {[llength $faults] > 0} {
    puts "eco: [llength $faults] faults"
    exit 1
}
