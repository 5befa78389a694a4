# ====================================================================
# cts.tcl
# Clock trees, macro clock taps and post-tree repair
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
# Design and corners
# --------------------------------------------------------------------

define_corners slow fast
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
}
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
set input_db [expr {[info exists ::env(INPUT_DB)] ? $::env(INPUT_DB) : [file join $results_dir 3_place.odb]}]
read_db $input_db

set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/demb_func.sdc"}]
read_sdc $sdc
source [file join $platform_dir setRC.tcl]

# The platform estimates clock wires at several times the resistance of
# M5, where the trunk and upper tree levels are routed.
set_wire_rc -clock -layer $clock_wire_layer

set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set original_cells {}
foreach inst [$block getInsts] {
    dict set original_cells [$inst getName] 1
}

# --------------------------------------------------------------------
# Macro clock pins off the tree
# --------------------------------------------------------------------

# The tree builder puts every macro on one macro tree, clocked well
# before the registers. Each macro clock pin is detached here and hung
# on the register tree once it is built. A coefficient macro is clocked
# through its own gate, so that gate's clock input is detached instead.
set detached {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]
            || ![string match -nocase *clk [[$iterm getMTerm] getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        set tap $iterm
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]
            && [llength [$net getITerms]] == 2} {
            set tap [[$driver getInst] findITerm CLK]
        }
        lappend detached [list $tap [[$tap getNet] getName] [$inst getName]]
        $tap disconnect
    }
}
puts "clock: [llength $detached] macro clock pins taken off the tree"

# --------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------

unset_dont_use $clock_buffers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_tree_skew -no_inverters
set_dont_use $repair_dont_use
report_cts

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------
# Macro clock pins onto the register tree
# --------------------------------------------------------------------

proc pin_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    if {[[$iterm getMTerm] getBBox] ne ""} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the tree below an original clock net, through the tree's own
# buffers only, so a subtree behind a clock gate is never chosen.
proc tree_nets {root_name} {
    set block [ord::get_db_block]
    set found {}
    set queue [list [$block findNet $root_name]]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $found
}

proc register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# The aim is the mean arrival of the registers on the same subtree. A
# leaf net within reach whose registers arrive nearest that aim, less
# the delay of a coefficient gate, takes the pin.
set reach [expr {int(40.0 * $dbu)}]
foreach entry $detached {
    lassign $entry tap root_name macro_name
    set nets [tree_nets $root_name]
    set total 0.0
    set count 0
    set leaves {}
    foreach net $nets {
        set sinks [register_sinks $net]
        if {[llength $sinks] == 0} {
            continue
        }
        set arrival [pin_arrival [iterm_name [lindex $sinks 0]]]
        lappend leaves [list $net $arrival]
        foreach sink $sinks {
            set total [expr {$total + [pin_arrival [iterm_name $sink]]}]
            incr count
        }
    }
    set aim [expr {$total / max($count, 1)}]
    set gate_delay 0.0
    if {[[$tap getMTerm] getName] eq "CLK"} {
        set gate_delay 25.0
    }
    lassign [iterm_location $tap] tap_x tap_y
    set best ""
    set best_cost 1e9
    foreach leaf $leaves {
        lassign $leaf net arrival
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [iterm_location $driver] x y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance > $reach} {
            continue
        }
        set cost [expr {abs($arrival + $gate_delay - $aim) + 0.1 * $distance / $dbu}]
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} {
        fault "clock: no leaf net within reach of $macro_name"
        continue
    }
    $tap connect $best
    dict set macro_aim [iterm_name $tap] [list $aim $macro_name]
}

# Hold on every macro pin is judged at both corners after the taps
estimate_parasitics -placement
foreach {pin entry} $macro_aim {
    lassign $entry aim macro_name
    set arrival [pin_arrival $pin]
    if {[string match */CLK $pin]} {
        set gated [get_pins -of_objects [get_nets -of_objects [get_pins [string map {/CLK /GCLK} $pin]]] -filter "direction == input"]
        set arrival [pin_arrival [get_full_name [lindex $gated 0]]]
    }
    set offset [expr {$arrival - $aim}]
    puts [format "macro clock: %-36s %6.1f ps, %+5.1f ps from its registers" $macro_name $arrival $offset]
    if {abs($offset) > $macro_clock_offset} {
        fault [format "clock: %s is %.1f ps from its registers" $macro_name $offset]
    }
}

# --------------------------------------------------------------------
# Repair after the tree
# --------------------------------------------------------------------

read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
fence_new_cells $dsp_region $original_cells
detailed_placement

if {[catch {check_placement -verbose} message]} {
    fault "placement: $message"
}
lassign [connect_supplies $dsp_region] dsp_supplied ao_supplied misplaced
if {$misplaced > 0} {
    fault "supplies: $misplaced cells on the wrong side of the fence"
}

# --------------------------------------------------------------------
# Clock and timing reports
# --------------------------------------------------------------------

estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1

set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_SL $master]} {
        incr slvt
    }
}
puts [format "slvt: %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
puts [format "wns: %.1f ps (func, after the tree)" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts [format "tns: %.1f ps (func, after the tree)" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts [format "hold: %.1f ps (func, after the tree)" [expr {1e12 * [sta::worst_slack_cmd min]}]]

write_db  [file join $results_dir 4_cts.odb]
write_def [file join $results_dir 4_cts.def]

if {[llength $faults] > 0} {
    puts "cts: [llength $faults] faults"
    exit 1
}
