# ====================================================================
# trial_route.tcl
# Trial route of the coefficient macros' nets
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
read_db [file join $results_dir 3_place.odb]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# --------------------------------------------------------------------
# Nets of the coefficient macros
# --------------------------------------------------------------------

# Every other signal net is dropped from this session's copy, so the
# router works on the macros' nets alone. The database is not written.
set block [ord::get_db_block]
set coef_master [lindex $coef_macros 0 0]
set coef_nets {}
set coef_pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $coef_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set coef_nets [$net getName] 1
            incr coef_pins
        }
    }
}
set dropped 0
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $coef_nets [$net getName]]} {
        odb::dbNet_destroy $net
        incr dropped
    }
}
puts "trial route: [dict size $coef_nets] nets on $coef_pins macro pins, $dropped other nets dropped"

# --------------------------------------------------------------------
# Route
# --------------------------------------------------------------------

set report_dir [file join $results_dir trial_route]
file mkdir $report_dir
global_route -guide_file [file join $report_dir route.guide] -allow_congestion -verbose
detailed_route -output_drc [file join $report_dir markers.rpt] -verbose 1

# --------------------------------------------------------------------
# Markers
# --------------------------------------------------------------------

set markers 0
if {[file exists [file join $report_dir markers.rpt]]} {
    set handle [open [file join $report_dir markers.rpt]]
    while {[gets $handle line] >= 0} {
        if {[regexp {bbox = } $line]} {
            incr markers
        }
    }
    close $handle
}
set unrouted 0
dict for {name unused} $coef_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        incr unrouted
    }
}
puts "trial route: $markers markers, $unrouted of [dict size $coef_nets] nets without wires"
