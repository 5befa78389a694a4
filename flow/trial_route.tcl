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
read_db [file join $results_dir 2_floorplan.odb]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# --------------------------------------------------------------------
# Placement of the logic
# --------------------------------------------------------------------

global_placement -density $place_density
detailed_placement

# --------------------------------------------------------------------
# Route
# --------------------------------------------------------------------

set report_dir [file join $results_dir trial_route]
file mkdir $report_dir
global_route -guide_file [file join $report_dir route.guide] -allow_congestion
detailed_route -output_drc [file join $report_dir markers.rpt] -verbose 1

# --------------------------------------------------------------------
# Markers at the coefficient macros
# --------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend boxes [$inst getBBox]
    }
}

# Markers within one pin channel of either macro count against it
set reach [expr {int($coef_channel * $dbu)}]
set total 0
set at_coef 0
set handle [open [file join $report_dir markers.rpt]]
while {[gets $handle line] >= 0} {
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x y]} {
        continue
    }
    incr total
    set x [expr {int($x * $dbu)}]
    set y [expr {int($y * $dbu)}]
    foreach box $boxes {
        if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
            && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
            incr at_coef
            break
        }
    }
}
close $handle
puts "trial route: $total markers, $at_coef at the coefficient macros"
