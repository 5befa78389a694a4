# ====================================================================
# hold_buffers.tcl
# Hold buffer chains and the endpoints they serve
# ====================================================================

source [file join flow config.tcl]
set_thread_count $thread_count

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# --------------------------------------------------------------------
# Fast corner and layout
# --------------------------------------------------------------------

foreach lib $fast_libs {
    read_liberty $lib
}

# A database written by another release of the tools cannot always be
# read back, so the DEF of the same layout is taken instead.
if {[info exists ::env(LAYOUT_DB)]} {
    read_db $::env(LAYOUT_DB)
} elseif {[info exists ::env(LAYOUT_DEF)]} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach master $macro_masters {
        read_lef [file join $platform_dir lef $master.lef]
    }
    read_def $::env(LAYOUT_DEF)
} else {
    fail "set LAYOUT_DB or LAYOUT_DEF"
}
read_spef $::env(LAYOUT_SPEF)
report_parasitic_annotation

set ::clock_tree_built 1
set sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : [dict get $mode_constraints func]}]
read_sdc $sdc
set_propagated_clock [all_clocks]

set tsv_file [expr {[info exists ::env(HOLD_TSV)] ? $::env(HOLD_TSV) : "build/analysis/hold_endpoints.tsv"}]
file mkdir [file dirname $tsv_file]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------
# Hold buffers
# --------------------------------------------------------------------

set hold_buffers {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
        fail "[$inst getName] is a $master, not a buffer or delay cell"
    }
    dict set hold_buffers [$inst getName] $inst
}
if {[dict size $hold_buffers] == 0} {
    fail "no hold buffers (hold*) in the layout"
}
puts "hold buffers: [dict size $hold_buffers]"

proc is_hold {inst} {
    global hold_buffers
    dict exists $hold_buffers [$inst getName]
}

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {$direction eq "output" && [$iterm isOutputSignal]} {
            return $iterm
        }
        if {$direction eq "input" && [$iterm isInputSignal]} {
            return $iterm
        }
    }
    fail "[$inst getName] has no $direction pin"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Sinks that are not hold buffers
set endpoints {}
dict for {name inst} $hold_buffers {
    set net [[signal_pin $inst output] getNet]
    if {$net eq "NULL"} {
        fail "$name drives no net"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_hold [$iterm getInst]]} {
            continue
        }
        dict set endpoints "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [list iterm $iterm]
    }
    foreach bterm [$net getBTerms] {
        dict set endpoints [$bterm getName] [list bterm $bterm]
    }
}

# --------------------------------------------------------------------
# Endpoint class and unit
# --------------------------------------------------------------------

proc endpoint_class {kind object} {
    if {$kind eq "bterm"} {
        return port
    }
    set master [[$object getInst] getMaster]
    set pin [[$object getMTerm] getName]
    if {[$master isBlock]} {
        return macro
    }
    set cell [$master getName]
    if {[string match ICG* $cell] && $pin eq "ENA"} {
        return gate_ena
    }
    if {[string match *DFF* $cell] || [string match SDF* $cell]} {
        if {$pin eq "SI"} {
            return scan_in
        }
        if {$pin eq "D"} {
            return data
        }
    }
    return other
}

# The unit is the leading run of RTL instance names (u_*), so generate
# scopes and cell names are left out.
proc unit_of {name} {
    set unit {}
    foreach part [split $name .] {
        if {![string match u_* $part]} {
            break
        }
        lappend unit $part
    }
    if {[llength $unit] == 0} {
        return top
    }
    join $unit .
}

# --------------------------------------------------------------------
# Timing per endpoint
# --------------------------------------------------------------------

# The last repair, on the routed layout, aims at its own margin
set hold_target    $routed_hold_margin
set core           [$block getCoreArea]
set grid_columns   8
set grid_rows      6
set bin_width      [expr {double([$core dx]) / $grid_columns}]
set bin_height     [expr {double([$core dy]) / $grid_rows}]

# A path from an input port has no launch clock pin. Its arrival rests
# on the port budget, so no skew is given for it.
proc clock_pin_arrival {pin} {
    if {[$pin is_top_level_port]} {
        return ""
    }
    set inst [$pin instance]
    foreach candidate [get_pins -of_objects $inst] {
        if {[sta::is_clock $candidate] && [get_property $candidate direction] eq "input"} {
            set path [sta::vertex_worst_arrival_path [lindex [$candidate vertices] 0] min]
            if {$path ne "NULL" && $path ne ""} {
                return [$path arrival]
            }
        }
    }
    return ""
}

set visited {}
set rows {}
set class_count {}
set cause_count {}
set started [clock seconds]

dict for {name entry} $endpoints {
    lassign $entry kind object

    # Buffers in front, walked back from the endpoint
    set net [$object getNet]
    set count 0
    set first_input ""
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_hold [$driver getInst]]} {
            break
        }
        set buffer [$driver getInst]
        if {[dict exists $visited [$buffer getName]] && [dict get $visited [$buffer getName]] eq $name} {
            fail "loop of hold buffers at [$buffer getName]"
        }
        dict set visited [$buffer getName] $name
        incr count
        set first_input [signal_pin $buffer input]
        set net [$first_input getNet]
    }
    if {$count == 0} {
        fail "$name has no hold buffer in front"
    }

    # Worst early path
    if {$kind eq "iterm"} {
        set pin [sta::db_to_sta_pin $object]
        set box [[$object getInst] getBBox]
    } else {
        set pin [get_ports [$object getName]]
        set box [$object getBBox]
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ends [find_timing_paths -path_delay min -to $pin]
    if {[llength $ends] == 0} {
        set ends [find_timing_paths -path_delay min -through $pin]
    }
    if {[llength $ends] == 0} {
        fail "$name has no early path"
    }
    set end [lindex $ends 0]

    set end_name [get_full_name $pin]
    set input_name [get_full_name [sta::db_to_sta_pin $first_input]]
    set end_arrival ""
    set input_arrival ""
    foreach point [$end points] {
        set point_name [get_full_name [$point pin]]
        if {$point_name eq $end_name} {
            set end_arrival [$point arrival]
        }
        if {$point_name eq $input_name} {
            set input_arrival [$point arrival]
        }
    }
    if {$end_arrival eq "" || $input_arrival eq ""} {
        fail "$name: early path does not pass its hold buffers"
    }

    set slack        [expr {[$end slack] * 1e12}]
    set delay        [expr {($end_arrival - $input_arrival) * 1e12}]
    set capture      [expr {[$end target_clk_arrival] * 1e12}]
    set crpr         [expr {[$end crpr] * 1e12}]
    set uncertainty  [expr {([$end data_required_time] - [$end target_clk_arrival] - [$end margin] - [$end crpr]) * 1e12}]
    set launch_time  [clock_pin_arrival [$end startpoint]]
    foreach value [list $slack $delay $capture $crpr $uncertainty] {
        if {![string is double -strict $value]} {
            fail "$name: timing value '$value' does not parse"
        }
    }

    # Cause of the buffers
    # Skew counts after the pessimism removed on the common clock path.
    set unbuffered [expr {$slack - $delay}]
    set need       [expr {$hold_target - $unbuffered}]
    if {$launch_time ne ""} {
        set launch [expr {$launch_time * 1e12}]
        set skew   [expr {$capture - $launch}]
        set skew_text [format %.2f $skew]
        set launch_text [format %.2f $launch]
    } else {
        set skew 0.0
        set skew_text -
        set launch_text -
    }
    if {$skew + $crpr > $need} {
        set cause skew
    } elseif {$unbuffered + $uncertainty >= 0.0} {
        set cause margin
    } else {
        set cause intrinsic
    }

    set class  [endpoint_class $kind $object]
    set path_end [$end pin]
    if {[$path_end is_top_level_port]} {
        set end_class port
    } else {
        set end_class [endpoint_class iterm [sta::sta_to_db_pin $path_end]]
    }
    set unit [unit_of [lindex [split $name /] 0]]
    if {$unit eq "top"} {
        set unit [unit_of [get_full_name $path_end]]
    }
    set column [expr {min($grid_columns - 1, max(0, int(($x - [$core xMin]) / $bin_width)))}]
    set row    [expr {min($grid_rows - 1, max(0, int(($y - [$core yMin]) / $bin_height)))}]
    dict incr class_count $class
    dict incr cause_count $cause
    lappend rows [list $name $class [get_full_name $path_end] $end_class $unit \
        [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]] "$column,$row" \
        $count [format %.2f $delay] [format %.2f $slack] $launch_text [format %.2f $capture] $skew_text \
        [format %.2f $crpr] [format %.2f $uncertainty] [format %.2f $unbuffered] $cause]
}

# Every buffer must lie in front of some endpoint
dict for {name inst} $hold_buffers {
    if {![dict exists $visited $name]} {
        fail "$name serves no endpoint"
    }
}

# --------------------------------------------------------------------
# Report
# --------------------------------------------------------------------

set out [open $tsv_file w]
puts $out [join {endpoint class path_end path_end_class unit x_um y_um bin buffers buffer_delay_ps slack_ps launch_ps capture_ps skew_ps crpr_ps uncertainty_ps unbuffered_slack_ps cause} \t]
foreach row [lsort -index 0 $rows] {
    puts $out [join $row \t]
}
close $out

puts "endpoints: [llength $rows] in [expr {[clock seconds] - $started}] s, written to $tsv_file"
puts "hold target: $hold_target ps of slack, grid $grid_columns x $grid_rows"
foreach {title counts} [list class $class_count cause $cause_count] {
    dict for {key value} $counts {
        puts [format "  %-8s %-10s %6d" $title $key $value]
    }
}
