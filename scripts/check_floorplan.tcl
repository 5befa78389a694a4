# ====================================================================
# check_floorplan.tcl
# Placed layout against floorplan and scan targets
# ====================================================================

source [file join flow config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set misses 0

proc miss {message} {
    global misses
    puts "MISS $message"
    incr misses
}

# --------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------

# Utilization at RTL freeze, with the outline that it set
set frozen_utilization 0.5407

# Cells added by the layout itself (taps, port and repair buffers, and
# spare cells) are left out, as in the definition of the target.
set added_pattern {^((input|output|place|rebuffer|split|wire|max_cap|max_length|hold|clkbuf|gain)[0-9]+|spare_.*)$}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [lsearch -exact $filler_masters [$master getName]] >= 0
        || [regexp $added_pattern [$inst getName]]} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set utilization [expr {$used / $core_area}]
puts [format "utilization: %.2f%% (target %.0f%%, tolerance %.0f points)" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# The target holds at RTL freeze, where it set the outline. Cells that
# power and area recovery take out later lower the figure, so below the
# band the rule is the frozen outline and its freeze figure. Growth
# above the band is still a miss.
set frozen_width  [expr {double([$core dx]) / $dbu}]
set frozen_height [expr {double([$core dy]) / $dbu}]
if {abs($frozen_width - $frozen_core_width) > 0.001 || abs($frozen_height - $frozen_core_height) > 0.001} {
    miss [format "core %.3f x %.3f um, frozen at %.3f x %.3f um" \
        $frozen_width $frozen_height $frozen_core_width $frozen_core_height]
}
# The fast grade must also fit the frozen outline at 54% itself, so
# that the 1.125 GHz grade's outline serves both.
set utilization_ceiling [dict get {demb 0.55 demb_fast 0.54} $level]
if {$utilization > $utilization_ceiling} {
    miss [format "utilization above %.0f%%" [expr {100 * $utilization_ceiling}]]
} elseif {$utilization < $target_utilization - $utilization_tolerance} {
    if {abs($frozen_utilization - $target_utilization) > $utilization_tolerance} {
        miss "freeze figure outside the band"
    }
    puts [format "utilization: below the band; rule is the frozen outline, %.2f%% at RTL freeze" \
        [expr {100 * $frozen_utilization}]]
}

# --------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------

set halo [expr {int(round($macro_halo * $dbu))}]
set expected {}
foreach entry [concat $dsp_macros $coef_macros] {
    lassign $entry master path orient
    dict set expected $path [list $master $orient]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set found 0
    dict for {path wanted} $expected {
        if {[string match "*[string map {. ?} $path]?u_macro" $name]} {
            set found 1
            if {[$inst getOrient] ne [lindex $wanted 1]} {
                miss "$name is [$inst getOrient], not [lindex $wanted 1]"
            }
        }
    }
    if {!$found} {
        miss "$name is not in the macro plan"
    }
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        if {$other eq $inst || [[$other getMaster] getType] eq "CORE_WELLTAP"} {
            continue
        }
        set obox [$other getBBox]
        if {[$obox xMax] > [$box xMin] - $halo && [$obox xMin] < [$box xMax] + $halo
            && [$obox yMax] > [$box yMin] - $halo && [$obox yMin] < [$box yMax] + $halo} {
            miss "[$other getName] inside the keep-out of $name"
        }
    }
}
if {[llength $macros] != [dict size $expected]} {
    miss "[llength $macros] macros, [dict size $expected] planned"
}

# --------------------------------------------------------------------
# Pin sides
# --------------------------------------------------------------------

set die [$block getDieArea]
proc port_side {bterm die} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    return north
}
set fence [lindex [[$block findRegion $dsp_region] getBoundaries] 0]
foreach {side patterns} [list west [concat $corner_clock_pin $west_pins] east $east_pins south $south_pins] {
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] isSpecial]} {
            continue
        }
        foreach pattern $patterns {
            if {![string match $pattern [$bterm getName]]} {
                continue
            }
            if {[port_side $bterm $die] ne $side} {
                miss "port [$bterm getName] is not on the $side edge"
            }
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            if {$side ne "south" && [$box yMax] > [$fence yMin]} {
                miss "port [$bterm getName] is above the strip"
            }
        }
    }
}
set clock_box [lindex [[lindex [[$block findBTerm $corner_clock_pin] getBPins] 0] getBoxes] 0]
if {[$clock_box yMax] > [[$block getCoreArea] yMin] + $corner_reach * $dbu} {
    miss "$corner_clock_pin is not at the southwest corner"
}

# --------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------

# Walks from a clock pin back to its port, through clock gates and
# through buffers and inverters.
proc clock_port {net} {
    global clock_port_of
    set name [$net getName]
    if {[info exists clock_port_of($name)]} {
        return $clock_port_of($name)
    }
    set port ""
    if {[llength [$net getBTerms]]} {
        set port [[lindex [$net getBTerms] 0] getName]
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set inputs [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : ""}]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && ($inputs eq "" || [[$input getMTerm] getName] eq $inputs)} {
                    set port [clock_port [$input getNet]]
                }
            }
        }
    }
    set clock_port_of($name) $port
    return $port
}

if {![file exists $placed_chain_file]} {
    miss "no chain file $placed_chain_file"
} else {
    set chains 0
    set chained_flops 0
    set chain ""
    set handle [open $placed_chain_file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^chain\s+(\d+)\s+domain\s+(\S+)\s+clock\s+(\S+)} $line -> chain domain clock]} {
            incr chains
            continue
        }
        set flop_name [string trim $line]
        if {$chain eq "" || $flop_name eq "" || [string match #* $flop_name]} {
            continue
        }
        incr chained_flops
        set inst [$block findInst $flop_name]
        if {$inst eq "NULL"} {
            miss "chain $chain: no flop $flop_name"
            continue
        }
        set in_dsp [expr {[$inst getGroup] ne "NULL"}]
        if {$in_dsp != ($domain eq "dsp")} {
            miss "chain $chain ($domain): $flop_name lies in the other domain"
        }
        set flop_clock [clock_port [[$inst findITerm CLK] getNet]]
        if {$flop_clock ne $clock} {
            miss "chain $chain ($clock): $flop_name is clocked from '$flop_clock'"
        }
    }
    close $handle
    puts "scan: $chains chains, $chained_flops flops"
    if {$chains != $scan_chain_count} {
        miss "$chains scan chains, $scan_chain_count planned"
    }
}

# --------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------

# Each cluster stays on its own supply, its gates and flops take their
# inputs from the cluster's tie, and the flops are clocked. Every
# always-on unit has a cluster within 20 um of its centre, each clamp
# row counted as a unit.
# A metal-only change names the spares that it wires in its table
# (SPARE_TABLE). Their inputs must have left the tie.
set used_spares {}
if {[info exists ::env(SPARE_TABLE)]} {
    set handle [open $::env(SPARE_TABLE)]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^spare\s+(\S+)} $line -> name]} {
            lappend used_spares $name
        }
    }
    close $handle
    puts "spares: [llength $used_spares] used by the change in $::env(SPARE_TABLE)"
}

set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(ao|dsp)_(\d+)_(\w+)$} [$inst getName] -> domain number kind]} {
        continue
    }
    set used [expr {[lsearch -exact $used_spares [$inst getName]] >= 0}]
    set in_dsp [expr {[$inst getGroup] ne "NULL"}]
    if {$in_dsp != ($domain eq "dsp")} {
        miss "spare [$inst getName] lies in the other domain"
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net  [$iterm getNet]
        set name [expr {$net eq "NULL" ? "" : [$net getName]}]
        set pin  [[$iterm getMTerm] getName]
        if {$used} {
            if {$name eq "" || $name eq "spare_${domain}_${number}_tie"} {
                miss "used spare [$inst getName]/$pin on '$name'"
            }
        } elseif {$pin eq "CLK" ? [clock_port $net] eq "" : $name ne "spare_${domain}_${number}_tie"} {
            miss "spare [$inst getName]/$pin on '$name'"
        }
    }
    lassign [$inst getLocation] x y
    dict lappend clusters spare_${domain}_$number [list $x $y]
}
set cluster_count {ao 0 dsp 0}
set ao_places {}
dict for {cluster places} $clusters {
    regexp {^spare_(ao|dsp)_} $cluster -> domain
    dict incr cluster_count $domain
    if {$domain eq "ao"} {
        set sum_x 0.0
        set sum_y 0.0
        foreach place $places {
            set sum_x [expr {$sum_x + [lindex $place 0]}]
            set sum_y [expr {$sum_y + [lindex $place 1]}]
        }
        lappend ao_places [list $cluster [expr {$sum_x / [llength $places] / $dbu}] [expr {$sum_y / [llength $places] / $dbu}]]
    }
}
puts "spares: [dict get $cluster_count ao] clusters on VDD_AO, [dict get $cluster_count dsp] on VDD_DSP"
if {[dict get $cluster_count ao] == 0 || [dict get $cluster_count dsp] == 0} {
    miss "spare clusters missing in a domain"
}

set unit_sums [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(u_dec|u_track|u_byp|u_fifo|u_seq|u_clamp)\.} [$inst getName] -> unit]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$unit eq "u_clamp"} {
        set unit [expr {$y < [$fence yMin] ? "u_clamp strip row" : "u_clamp column row"}]
    }
    if {![dict exists $unit_sums $unit]} {
        dict set unit_sums $unit {0 0.0 0.0}
    }
    lassign [dict get $unit_sums $unit] count sum_x sum_y
    dict set unit_sums $unit [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}
foreach unit {u_dec u_track u_byp u_fifo u_seq {u_clamp strip row} {u_clamp column row}} {
    if {![dict exists $unit_sums $unit]} {
        miss "no cells of $unit"
        continue
    }
    lassign [dict get $unit_sums $unit] count sum_x sum_y
    set unit_x [expr {$sum_x / $count / $dbu}]
    set unit_y [expr {$sum_y / $count / $dbu}]
    set nearest 1e9
    set nearest_name none
    foreach place $ao_places {
        lassign $place cluster x y
        set distance [expr {hypot($x - $unit_x, $y - $unit_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_name $cluster
        }
    }
    puts [format "spares: %-18s centre %6.1f %6.1f, nearest cluster %s at %.1f um" $unit $unit_x $unit_y $nearest_name $nearest]
    if {$nearest > 20.0} {
        miss [format "no always-on spare cluster within 20 um of %s" $unit]
    }
}

# --------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------

set top_level [[[ord::get_db_tech] findLayer $signal_layer_top] getRoutingLevel]
if {$top_level > [[[ord::get_db_tech] findLayer M7] getRoutingLevel]} {
    miss "signal layers reach $signal_layer_top"
}
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set routed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed_nets
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via   [$shape getTechVia]
            set layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$shape getVia] getTopLayer]}]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top_level} {
            miss "net [$net getName] above $signal_layer_top"
            break
        }
    }
}
puts "routing: $routed_nets routed signal nets checked against $signal_layer_top"

puts "check_floorplan: $misses misses"
if {$misses > 0} {
    exit 1
}
