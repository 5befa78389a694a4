# ====================================================================
# finish.tcl
# Filler cells, supplies and final views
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
set input_db [expr {[info exists ::env(INPUT_DB)] ? $::env(INPUT_DB) : [file join $results_dir 5_eco.odb]}]
read_db $input_db

set ::clock_tree_built 1
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [dict get $mode_constraints func]}]
read_sdc $sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# --------------------------------------------------------------------
# Filler cells
# --------------------------------------------------------------------

# Every empty site of every row is filled and the taps stay, since the
# well and rail checks read the rows as continuous.
filler_placement $filler_masters
if {[catch {check_placement -verbose} message]} {
    fault "placement: $message"
}

# Fillers inside the fence take the DSP rails
set group [$block findGroup $dsp_region]
set fence [lindex [[$block findRegion $dsp_region] getBoundaries] 0]
set dsp_fillers 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $filler_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > [$fence xMin] && $x < [$fence xMax] && $y > [$fence yMin] && $y < [$fence yMax]} {
        $group addInst $inst
        incr dsp_fillers
    }
}
puts "fill: $dsp_fillers fillers inside the DSP fence"

lassign [connect_supplies $dsp_region] dsp_supplied ao_supplied misplaced
if {$misplaced > 0} {
    fault "supplies: $misplaced cells on the wrong side of the fence"
}
set open_supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supply_pins
        }
    }
}
puts "supplies: $open_supply_pins supply pins unconnected"
if {$open_supply_pins > 0} {
    fault "supplies: $open_supply_pins supply pins unconnected"
}

# --------------------------------------------------------------------
# Clamps
# --------------------------------------------------------------------

# Every clamp of the placed netlist must still be there, with its A pin
# on a net that a DSP cell drives.
set handle [open [file join $results_dir 3_place.v]]
set placed_clamps [regexp -all -line {^\s*\S+\s+\\u_clamp\.\S+\s+\(} [read $handle]]
close $handle

set clamp_count 0
set intact 0
set masters {}
foreach inst [$block getInsts] {
    if {![string match u_clamp.* [$inst getName]]} {
        continue
    }
    incr clamp_count
    dict incr masters [[$inst getMaster] getName]
    set net [[$inst findITerm A] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [string match "${dsp_instance}.*" [[$driver getInst] getName]]} {
        incr intact
    } else {
        puts "clamp: [$inst getName] is not driven from $dsp_instance"
    }
}
puts "clamps: $intact of $placed_clamps intact ($clamp_count in the layout: $masters)"
if {$intact != $placed_clamps || $clamp_count != $placed_clamps} {
    fault "clamps: $intact of $placed_clamps intact, $clamp_count in the layout"
}

# --------------------------------------------------------------------
# Final views
# --------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db      [file join $results_dir 6_final.odb]
write_def     [file join $results_dir 6_final.def]
write_verilog -remove_cells $filler_masters [file join $results_dir 6_final.v]

# --------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -scenes $corner -digits 1
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
puts [format "wns: %.1f ps (func, extracted)" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts [format "tns: %.1f ps (func, extracted)" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts [format "hold: %.1f ps (func, extracted)" [expr {1e12 * [sta::worst_slack_cmd min]}]]

if {[llength $faults] > 0} {
    puts "finish: [llength $faults] faults"
    exit 1
}
