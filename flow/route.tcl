# ====================================================================
# route.tcl
# Global route, repair and detailed route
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

proc report_slack {stage} {
    puts [format "wns: %.1f ps (func, %s)" [expr {1e12 * [sta::worst_slack_cmd max]}] $stage]
    puts [format "tns: %.1f ps (func, %s)" [expr {1e12 * [sta::total_negative_slack_cmd max]}] $stage]
    puts [format "hold: %.1f ps (func, %s)" [expr {1e12 * [sta::worst_slack_cmd min]}] $stage]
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
set input_db [expr {[info exists ::env(INPUT_DB)] ? $::env(INPUT_DB) : [file join $results_dir 4_cts.odb]}]
read_db $input_db

set ::clock_tree_built 1
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [dict get $mode_constraints func]}]
read_sdc $sdc
set_propagated_clock [all_clocks]
source [file join $platform_dir setRC.tcl]

set_dont_use $repair_dont_use

set block [ord::get_db_block]
set original_cells {}
foreach inst [$block getInsts] {
    dict set original_cells [$inst getName] 1
}

# --------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------

# M8 and M9 carry the supply straps alone. Trunk and upper tree levels
# run on M6 and M7, and the leaf nets on the signal layers.
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_trunk_layers

# Lower layers lose more capacity, because the cells' pins and the
# grid's rails crowd them and the detailed router runs longest there.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set report_dir [file join $results_dir 5_route]
file mkdir $report_dir
with_output_to_variable route_messages {
    global_route -allow_congestion -verbose \
        -guide_file [file join $report_dir route.guide] \
        -congestion_report_file [file join $report_dir congestion.rpt]
}
puts -nonewline $route_messages
if {[regexp -line {^Total\s+\d+\s+\d+\s+(\S+)\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_messages \
        -> usage horizontal vertical overflow]} {
    puts "overflow: $overflow gcell edges at global route ($horizontal horizontal, $vertical vertical), usage $usage"
    if {$overflow > 0} {
        fault "congestion: $overflow gcell edges overflow at global route"
    }
} else {
    fault "congestion: no global route summary"
}

# The SDC is read again on these parasitics, so the port budgets count
# from the registers' mean arrival as routed
estimate_parasitics -global_routing
read_sdc $sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 5 -format end
report_slack "global route"

# --------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------

global_route -start_incremental
set_dont_touch [get_cells $macro_clock_buffer_cells]
hold_clamps
hold_port_buffers
repair_design -case_ports
set scan_enable_held [hold_scan_enable]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
release_scan_enable $scan_enable_held
release_clamps
release_port_buffers
unset_dont_touch [get_cells $macro_clock_buffer_cells]
fence_new_cells $dsp_region $original_cells
detailed_placement
global_route -end_incremental

lassign [connect_supplies $dsp_region] dsp_supplied ao_supplied misplaced
if {$misplaced > 0} {
    fault "supplies: $misplaced cells on the wrong side of the fence"
}
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_slack "global route, repaired"

# --------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------

source [file join $flow_dir grid_rules.tcl]

set_thread_count $route_threads
detailed_route -output_drc [file join $report_dir markers.rpt] \
    -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
    -verbose 1
set_thread_count $thread_count

set marker_file [file join $report_dir markers.rpt]
if {[file exists $marker_file]} {
    set markers 0
    set handle [open $marker_file]
    while {[gets $handle line] >= 0} {
        if {[regexp {bbox = } $line]} {
            incr markers
        }
    }
    close $handle
    # The ECO stage reroutes the nets of any marker left here
    puts "markers: $markers router violations after detailed route"
} else {
    fault "routing: the router wrote no marker report"
}

# Extraction drops the router's patches, so the layout is written first
write_db  [file join $results_dir 5_route.odb]
write_def [file join $results_dir 5_route.def]

if {[llength $faults] > 0} {
    puts "route: [llength $faults] faults"
    exit 1
}
