# ====================================================================
# check_scan_inputs.tcl
# Scan input hold with an ideal driver
# ====================================================================

source [file join flow config.tcl]
set_thread_count $thread_count

set corner      $::env(SCAN_CORNER)
set layout      $::env(LAYOUT_ODB)
set sdc_dir     $::env(SCAN_SDC_DIR)
set liberty_dir $::env(SCAN_LIBERTY_DIR)

# Every scan input must keep this much hold slack in shift, with no
# driving cell and the budget's minimum input delay of 0.
set hold_floor 3.0

set misses 0
proc miss {message} {
    global misses
    puts "MISS $message"
    incr misses
}

# --------------------------------------------------------------------
# Libraries of the corner
# --------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
}

# The sequential views are read from mended copies, because the kit's
# clock gate passes no rising edge once scan_en holds its test enable
# high, and the first flop of every DSP chain sits behind a gate.
foreach lib [set ${corner}_libs] {
    set mended [file join $liberty_dir [file tail $lib]]
    read_liberty [expr {[file exists $mended] ? $mended : $lib}]
}
read_db $layout

# --------------------------------------------------------------------
# Parasitics and shift constraints
# --------------------------------------------------------------------

# The SDC is read after extraction, since its port delays take their
# reference pin from the extracted clock arrivals.
set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
read_sdc [file join $sdc_dir [file tail [dict get $mode_constraints shift]]]
set_propagated_clock [all_clocks]
set_input_transition 0 [get_ports scan_in*]

# --------------------------------------------------------------------
# Hold at each scan input
# --------------------------------------------------------------------

set ports [lsort -dictionary [lmap object [get_ports scan_in*] {get_full_name $object}]]
if {[llength $ports] != $scan_chain_count} {
    miss "[llength $ports] scan inputs for $scan_chain_count chains"
}

set worst ""
foreach port $ports {
    set object [get_ports $port]
    set slacks {}
    foreach edge {rise fall} {
        set slack [get_property $object slack_min_$edge]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
            lappend slacks $slack
        }
    }
    if {[llength $slacks] == 0} {
        miss "$port has no timed hold path in shift at $corner"
        continue
    }
    set slack [tcl::mathfunc::min {*}$slacks]
    report_checks -from $object -path_delay min -digits 1 -fields {slew cap}
    puts [format "scan input %-12s hold %+7.1f ps (shift, %s, ideal driver)" $port $slack $corner]
    if {$slack < $hold_floor} {
        miss [format "%s hold %.1f ps at %s, under %.1f ps" $port $slack $corner $hold_floor]
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $port]
    }
}

if {$worst ne ""} {
    puts [format "FIGURE scan_input_hold_%s_ps %.1f %s" $corner {*}$worst]
}
if {$misses > 0} {
    puts "check_scan_inputs: $misses misses at $corner"
    exit 1
}
puts "check_scan_inputs: every scan input holds at $corner"
