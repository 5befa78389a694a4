# ====================================================================
# check_clocks.tcl
# Clock insertion delay, skew and clock-path slew
# ====================================================================

source [file join flow config.tcl]

set layout_def   $::env(LAYOUT_DEF)
set netlist      [expr {[info exists ::env(LAYOUT_NETLIST)] ? $::env(LAYOUT_NETLIST) : ""}]
set spef         [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : ""}]
set sdc          [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : [dict get $mode_constraints func]}]
set mode         [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set work_dir     [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
file mkdir $work_dir

# --------------------------------------------------------------------
# Limits
# --------------------------------------------------------------------

# Insertion and skew are judged at the slow corner in functional mode.
# The specification allows clk_eng 350 ps and 80 ps. Both grades hold
# clk_eng to 310 ps and 50 ps, and clk_wfm to the level's own limits
# (clock_limits in the level's settings), so the check fails above
# those. Every other corner and mode is measured and reported only.
set limited_clock    clk_eng
set limited_corner   ss
set limited_mode     func

# A net of a built tree drives a few tens of loads. One that drives
# more than this has not been through the tree builder.
set leaf_fanout_limit 150

set misses 0
proc miss {message} {
    global misses
    puts "MISS $message"
    incr misses
}

# --------------------------------------------------------------------
# Libraries and layout
# --------------------------------------------------------------------

# Slow and fast corners
set corners {ss SS ff FF}
define_corners {*}[dict keys $corners]
foreach {corner kit_corner} $corners {
    foreach vt {RVT LVT SLVT} {
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            read_liberty -corner $corner [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_${release}.lib.gz]
        }
        read_liberty -corner $corner [file join $platform_dir lib NLDM asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib]
    }
    foreach master $macro_masters {
        read_liberty -corner $corner [file join $platform_dir lib NLDM $master.lib]
    }
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
}
if {$netlist ne ""} {
    read_verilog $netlist
    link_design $top_module
    read_def -incremental $layout_def
} else {
    read_def $layout_def
}

read_sdc $sdc

# --------------------------------------------------------------------
# Clock networks
# --------------------------------------------------------------------

set sink_pins {}
foreach pin [all_registers -clock_pins] {
    dict set sink_pins [get_full_name $pin] 1
}

# Walks a clock from its source through every cell whose output the
# timer counts as a clock. Returns the tree's pins, its sinks and the
# largest number of loads on one of its nets.
proc clock_network {clock} {
    global sink_pins
    set tree_pins {}
    set sinks {}
    set widest 0
    set widest_net ""
    set queue {}
    foreach source [get_property $clock sources] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
        lappend queue [get_nets [[$bterm getNet] getName]]
    }
    set seen {}
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] > $widest} {
            set widest [llength $loads]
            set widest_net [get_full_name $net]
        }
        foreach load $loads {
            lappend tree_pins $load
            if {[dict exists $sink_pins [get_full_name $load]]} {
                lappend sinks $load
                continue
            }
            foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
                if {![sta::is_clock $output]} {
                    continue
                }
                lappend tree_pins $output
                set next [get_nets -quiet -of_objects $output]
                if {$next ne "" && ![dict exists $seen [get_full_name $next]]} {
                    dict set seen [get_full_name $next] 1
                    lappend queue $next
                }
            }
        }
    }
    return [list $tree_pins $sinks $widest $widest_net]
}

set tree_built 1
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [clock_network $clock] tree_pins sinks widest widest_net
    dict set networks $name [list $tree_pins $sinks]
    puts [format "clock %s: %d sinks, %d tree pins, widest net %s with %d loads" \
        $name [llength $sinks] [llength $tree_pins] $widest_net $widest]
    set spare_sinks [llength [lsearch -all -glob [lmap pin $sinks {get_full_name $pin}] spare_*]]
    puts "clock $name: $spare_sinks spare flops among the sinks"
    if {$widest > $leaf_fanout_limit} {
        miss "clock tree of $name is not built ($widest_net drives $widest loads)"
        set tree_built 0
    }
}

# --------------------------------------------------------------------
# Parasitics and constraints on the tree
# --------------------------------------------------------------------

# Placement estimates leave out the nets of an ideal clock, so every
# clock is propagated before parasitics are estimated or read.
set_propagated_clock [all_clocks]

# The technology LEF gives the vias no resistance. The platform's RC
# file sets it on the cut layers, where extraction also reads it.
source [file join $platform_dir setRC.tcl]

# A routed layout without a SPEF file is extracted here, so that the
# figures are those of its own wires and vias.
set source_port [get_full_name [lindex [get_property [get_clocks $limited_clock] sources] 0]]
set source_net  [[[ord::get_db_block] findBTerm $source_port] getNet]
set parasitics  "read from $spef"
if {$spef eq "" && [$source_net getWire] ne "NULL"} {
    set spef [file join $work_dir clocks_$mode.spef]
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef $spef
    set parasitics "extracted from the routed layout"
}

if {$spef ne ""} {
    foreach corner [dict keys $corners] {
        read_spef -corner $corner $spef
    }
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "clock parasitics: $parasitics"

if {$tree_built} {
    set ::clock_tree_built 1
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------
# Insertion delay and skew
# --------------------------------------------------------------------

# Insertion is the latest late arrival of the rising edge, counted from
# the port with its driving cell. Skew is taken between arrivals midway
# between early and late, which removes the 5% derate that the timing
# budget counts apart from skew.
proc sink_arrival {pin corner clock_name} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    foreach line [split $text "\n"] {
        if {![string match "($clock_name ^)*" $line]} {
            continue
        }
        if {[regexp {(-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
            return [list $late [expr {($early + $late) / 2.0}]]
        }
    }
    return ""
}

# A macro clock pin left off the tree would drop out of the sinks
# unseen, so every macro must be a sink of the limited clock.
if {$mode eq $limited_mode} {
    set macro_count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            incr macro_count
        }
    }
    set macro_sinks 0
    foreach pin [lindex [dict get $networks $limited_clock] 1] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
            incr macro_sinks
        }
    }
    puts "clock $limited_clock: $macro_sinks of $macro_count macro clock pins on the tree"
    if {$macro_sinks != $macro_count || $macro_sinks == 0} {
        miss "$limited_clock reaches $macro_sinks of $macro_count macro clock pins"
    }
}

# Outside the limited mode, case analysis may stop a gated branch
# (the DSP clock in bypass), and its sinks are counted apart. In shift
# the kit's clock gate keeps only its falling arc once scan_en is tied
# high, so the sinks behind every gate show no rising arrival there.
dict for {clock_name network} $networks {
    lassign $network tree_pins sinks
    if {[llength $sinks] == 0} {
        miss "clock $clock_name reaches no sink"
        continue
    }
    set limited [expr {[dict exists $clock_limits $clock_name] && $mode eq $limited_mode}]
    if {$limited} {
        lassign [dict get $clock_limits $clock_name] insertion_limit skew_limit
    }
    foreach corner [dict keys $corners] {
        set latest ""
        set latest_nominal ""
        set earliest ""
        set unreached 0
        foreach pin $sinks {
            set arrival [sink_arrival $pin $corner $clock_name]
            if {$arrival eq ""} {
                incr unreached
                continue
            }
            lassign $arrival late nominal
            set pin_name [get_full_name $pin]
            if {$latest eq "" || $late > [lindex $latest 0]} {
                set latest [list $late $pin_name]
            }
            if {$latest_nominal eq "" || $nominal > [lindex $latest_nominal 0]} {
                set latest_nominal [list $nominal $pin_name]
            }
            if {$earliest eq "" || $nominal < [lindex $earliest 0]} {
                set earliest [list $nominal $pin_name]
            }
            if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
                puts [format "macro clock %s %s: %.1f ps, midway %.1f ps" $corner $pin_name $late $nominal]
            }
        }
        if {$latest eq "" || ($unreached > 0 && $mode eq $limited_mode)} {
            miss "$clock_name at $corner: $unreached sinks without an arrival"
            continue
        }
        if {$unreached > 0} {
            puts "clock $clock_name $mode $corner: $unreached of [llength $sinks] sinks stopped"
        }
        set insertion [lindex $latest 0]
        set skew [expr {[lindex $latest_nominal 0] - [lindex $earliest 0]}]
        puts [format "latest   %s %s %s: %.1f ps at %s" $clock_name $mode $corner $insertion [lindex $latest 1]]
        puts [format "latest   %s %s %s: %.1f ps midway at %s" $clock_name $mode $corner {*}$latest_nominal]
        puts [format "earliest %s %s %s: %.1f ps midway at %s" $clock_name $mode $corner {*}$earliest]
        puts [format "FIGURE %s_insertion_ps_%s_%s %.1f" $clock_name $mode $corner $insertion]
        puts [format "FIGURE %s_skew_ps_%s_%s %.1f" $clock_name $mode $corner $skew]
        if {$limited && $corner eq $limited_corner} {
            if {$insertion > $insertion_limit} {
                miss [format "%s insertion %.1f ps at %s, limit %.1f ps" $clock_name $insertion $corner $insertion_limit]
            }
            if {$skew > $skew_limit} {
                miss [format "%s skew %.1f ps at %s, limit %.1f ps" $clock_name $skew $corner $skew_limit]
            }
        }
    }
}

# --------------------------------------------------------------------
# Clock-path slew
# --------------------------------------------------------------------

# The limits are read back from the timer, so that a limit set in any
# file that the SDC sources is found.
set written_sdc [file join $work_dir clocks_$mode.sdc]
write_sdc $written_sdc
set handle [open $written_sdc]
set slew_limits {}
foreach line [split [read $handle] "\n"] {
    if {![regexp {^set_max_transition\s+(.*-clock_path.*)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> options clock_names]} {
        continue
    }
    regexp {(-?[0-9.]+)\s*$} $options -> value
    set edges [expr {[string match *-rise* $options] ? "rise" : [string match *-fall* $options] ? "fall" : "rise fall"}]
    foreach clock_name $clock_names {
        foreach edge $edges {
            dict set slew_limits $clock_name $edge $value
        }
    }
}
close $handle

if {[dict size $slew_limits] == 0} {
    puts "no clock-path slew limit is set in $mode"
}

proc pin_slews {pin corner} {
    with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
    if {[regexp {\^\s+(-?[0-9.]+):(-?[0-9.]+)\s+v\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
        return [list rise $rise_late fall $fall_late]
    }
    return ""
}

dict for {clock_name limits} $slew_limits {
    if {![dict exists $networks $clock_name]} {
        miss "slew limit on $clock_name, which is not a clock here"
        continue
    }
    lassign [dict get $networks $clock_name] tree_pins sinks
    foreach corner [dict keys $corners] {
        set worst ""
        set over 0
        foreach pin $tree_pins {
            set slews [pin_slews $pin $corner]
            if {$slews eq ""} {
                miss "$clock_name at $corner: no slew at [get_full_name $pin]"
                continue
            }
            set pin_over 0
            dict for {edge limit} $limits {
                set slew [dict get $slews $edge]
                if {$worst eq "" || $slew - $limit > [lindex $worst 0] - [lindex $worst 1]} {
                    set worst [list $slew $limit [get_full_name $pin] $edge]
                }
                if {$slew > $limit} {
                    set pin_over 1
                }
            }
            incr over $pin_over
        }
        if {$worst eq ""} {
            continue
        }
        lassign $worst slew limit pin_name edge
        puts [format "worst slew %s %s %s: %.1f ps (%s) at %s" $clock_name $mode $corner $slew $edge $pin_name]
        puts [format "FIGURE %s_slew_ps_%s_%s %.1f" $clock_name $mode $corner $slew]
        if {$over > 0} {
            miss [format "%s %s %s: %d clock pins over the %.0f ps slew limit" $clock_name $mode $corner $over $limit]
        }
    }
}

puts "check_clocks $mode: $misses misses"
if {$misses > 0} {
    exit 1
}
