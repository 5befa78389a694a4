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
# Trunk and upper tree levels run on M6 and M7, and the leaf nets on the
# signal layers
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_trunk_layers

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

# Every gated register sees one clock gate on its path, so the gates
# take the tree's SLVT flavour to keep insertion under its limit
set gate_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG*_ASAP7_75t_R [$master getName]]} {
        $inst swapMaster [[ord::get_db] findMaster [string map {_75t_R _75t_SL} [$master getName]]]
        incr gate_count
    }
}
puts "clock: $gate_count clock gates on SLVT"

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

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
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

# Registers behind a clock gate count in place of the gate. Spare
# flops are left out, because they exchange no data with the macros and
# many stand far from them, at the column's top and the strip's ends.
proc register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [string match BUF* [$master getName]] || [$master isBlock]
            || [string match spare_* [$inst getName]]} {
            continue
        }
        if {[string match ICG* [$master getName]]} {
            set gated_net [[$inst findITerm GCLK] getNet]
            if {$gated_net ne "NULL"} {
                foreach gated [$gated_net getITerms] {
                    if {[$gated isInputSignal] && ![[[$gated getInst] getMaster] isBlock]} {
                        lappend sinks $gated
                    }
                }
            }
            continue
        }
        lappend sinks $iterm
    }
    return $sinks
}

# Nets from a leaf up to the root of its tree, each driven by a tree
# buffer whose input lies on the next
proc tree_ancestors {net} {
    set found [list $net]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            break
        }
        lappend found $net
    }
    return $found
}

# Arrival midway between early and late, as the port budgets take it
proc sink_arrival {pin clock corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# The aim of a macro is the mean slow-corner arrival of the registers
# on its own tree, the DSP root gate's or the always-on one.
proc subtree_aims {detached} {
    set subtrees {}
    foreach entry $detached {
        set root_name [lindex $entry 1]
        if {[dict exists $subtrees $root_name]} {
            continue
        }
        set total 0.0
        set count 0
        set leaves {}
        foreach net [tree_nets $root_name] {
            set sinks [register_sinks $net]
            if {[llength $sinks] == 0 || [$net getFirstOutput] eq "NULL"} {
                continue
            }
            lappend leaves $net
            foreach sink $sinks {
                set arrival [sink_arrival [iterm_name $sink] clk_eng slow]
                if {$arrival ne ""} {
                    set total [expr {$total + $arrival}]
                    incr count
                }
            }
        }
        dict set subtrees $root_name [list [expr {$total / max($count, 1)}] $leaves]
    }
    return $subtrees
}

# The tap (a macro buffer's input, or a coefficient gate's clock) is
# tried on the leaf net nearest the macro pin and on each net above it,
# and stays on the one that brings the macro nearest its aim.
proc hang_tap {tap macro_iterm leaves aim} {
    lassign [iterm_location $macro_iterm] pin_x pin_y
    set nearest ""
    set nearest_distance 1e12
    foreach net $leaves {
        lassign [iterm_location [$net getFirstOutput]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    set best ""
    set best_offset 1e9
    foreach net [tree_ancestors $nearest] {
        if {[$tap getNet] ne "NULL"} {
            $tap disconnect
        }
        $tap connect $net
        estimate_parasitics -placement
        set offset [expr {[sink_arrival [iterm_name $macro_iterm] clk_eng slow] - $aim}]
        if {abs($offset) < abs($best_offset)} {
            set best $net
            set best_offset $offset
        }
        if {$offset < -$::macro_clock_offset} {
            break
        }
    }
    $tap disconnect
    $tap connect $best

    # The macro's own buffer is then sized, because a gated macro clock
    # can stay early by more than the offset allowed on every tap
    set buffer [[[$macro_iterm getNet] getFirstOutput] getInst]
    set best_master [$buffer getMaster]
    foreach name $::macro_clock_buffer_sizes {
        $buffer swapMaster [[ord::get_db] findMaster $name]
        estimate_parasitics -placement
        set offset [expr {[sink_arrival [iterm_name $macro_iterm] clk_eng slow] - $aim}]
        if {abs($offset) < abs($best_offset)} {
            set best_master [$buffer getMaster]
            set best_offset $offset
        }
    }
    $buffer swapMaster $best_master
    return [list $best_offset [$best getName] [$best_master getName]]
}

# Each macro clock pin gets a buffer of its own beside it, because its
# 25 fF on a leaf net made it late by up to 130 ps
set taps {}
set subtrees [subtree_aims $detached]
foreach entry $detached {
    lassign $entry tap root_name macro_name

    set macro_iterm $tap
    if {[[$tap getMTerm] getName] eq "CLK"} {
        set gated_net [[[$tap getInst] findITerm GCLK] getNet]
        foreach iterm [$gated_net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro_iterm $iterm
            }
        }
    }
    lassign [iterm_location $macro_iterm] pin_x pin_y
    set macro_box [[$macro_iterm getInst] getBBox]
    set master [[ord::get_db] findMaster $macro_clock_buffer]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMin] - [$master getWidth] - $dbu}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $dbu}]
    }
    set buffer_name "[[$macro_iterm getInst] getName].[[$macro_iterm getMTerm] getName]_clock_buffer"
    set buffer [odb::dbInst_create $block $master $buffer_name]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    if {[string match "${dsp_instance}.*" [[$macro_iterm getInst] getName]]} {
        [$block findGroup $dsp_region] addInst $buffer
    }
    set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
    $buffer_net setSigType CLOCK
    if {[$macro_iterm getNet] ne "NULL"} {
        [$buffer findITerm A] connect [$macro_iterm getNet]
        $macro_iterm disconnect
    } else {
        set tap [$buffer findITerm A]
    }
    [$buffer findITerm Y] connect $buffer_net
    $macro_iterm connect $buffer_net

    lassign [dict get $subtrees $root_name] aim leaves
    hang_tap $tap $macro_iterm $leaves $aim
    lappend taps [list $tap $root_name $macro_iterm]
}

# --------------------------------------------------------------------
# Scan chains by clock leaf
# --------------------------------------------------------------------

source [file join $flow_dir scan_reorder.tcl]

# --------------------------------------------------------------------
# Repair after the tree
# --------------------------------------------------------------------

# Repair would resize or remove the buffers placed by hand. They are
# released afterwards, since the supply connection refuses to touch a
# dont_touch cell.
#
# Port budgets count from the mean clock arrival at the port registers,
# which the SDC takes when it is read. Read before the parasitics, it
# took a register 7 ps off sign-off's at the fast corner, and hold at
# the scan inputs came out that much worse at sign-off.
estimate_parasitics -placement
read_sdc $sdc
set_propagated_clock [all_clocks]
set_dont_touch [get_cells $macro_clock_buffer_cells]
hold_clamps
hold_port_buffers
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
release_clamps
release_port_buffers
unset_dont_touch [get_cells $macro_clock_buffer_cells]
fence_new_cells $dsp_region $original_cells
detailed_placement

# Repair and legalization move the registers' mean, so every tap is
# hung again and hold is repaired once more around the macros.
estimate_parasitics -placement
set subtrees [subtree_aims $taps]
foreach entry $taps {
    lassign $entry tap root_name macro_iterm
    lassign [dict get $subtrees $root_name] aim leaves
    lassign [hang_tap $tap $macro_iterm $leaves $aim] offset net_name buffer_master
    puts [format "macro clock: %-40s %+6.1f ps from its registers (mean %.1f ps), on %s by %s" \
        [iterm_name $macro_iterm] $offset $aim $net_name $buffer_master]
    if {abs($offset) > $macro_clock_offset} {
        fault [format "clock: %s is %.1f ps from its registers" [iterm_name $macro_iterm] $offset]
    }
}
estimate_parasitics -placement
read_sdc $sdc
set_propagated_clock [all_clocks]
set_dont_touch [get_cells $macro_clock_buffer_cells]
hold_clamps
hold_port_buffers
repair_timing -hold -hold_margin $hold_margin
release_clamps
release_port_buffers
unset_dont_touch [get_cells $macro_clock_buffer_cells]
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

# Insertion and skew over every sink, macro clock pins included
foreach clock {clk_eng clk_wfm} {
    set sinks [get_pins [all_registers -clock $clock -clock_pins]]
    foreach pin [get_pins -quiet *.u_macro/*clk] {
        if {[lsearch -exact $sinks $pin] < 0} {
            lappend sinks $pin
        }
    }
    foreach corner {slow fast} {
        set arrivals {}
        foreach pin $sinks {
            if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} {
                continue
            }
            set arrival [sink_arrival [get_full_name $pin] $clock $corner]
            if {$arrival ne ""} {
                dict set arrivals [get_full_name $pin] $arrival
            }
        }
        set values [dict values $arrivals]
        set earliest [tcl::mathfunc::min {*}$values]
        set latest   [tcl::mathfunc::max {*}$values]
        set mean     [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "clock: %s %s, %d sinks, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
            $clock $corner [llength $values] $earliest $latest $mean [expr {$latest - $earliest}]]
        if {$corner eq "slow" && ($latest > $insertion_limit || $latest - $earliest > $skew_limit)} {
            fault [format "clock: %s over its insertion or skew limit at the slow corner" $clock]
        }
        dict for {pin arrival} $arrivals {
            if {[string match *.u_macro/* $pin]} {
                puts [format "clock: %s %s %-40s %+6.1f ps from the mean" $clock $corner $pin [expr {$arrival - $mean}]]
            }
        }
    }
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
