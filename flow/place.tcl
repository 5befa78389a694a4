# ====================================================================
# place.tcl
# Placement, scan stitching and slow-corner repair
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
# Design
# --------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db [file join $results_dir 2_floorplan.odb]

# A constraint that matches nothing is only a warning to the reader
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [dict get $mode_constraints func]}]
with_output_to_variable sdc_messages {
    read_sdc $sdc
}
puts -nonewline $sdc_messages
foreach line [split $sdc_messages "\n"] {
    if {[regexp -nocase {warning|error} $line]} {
        fault "constraint: $line"
    }
}
source [file join $platform_dir setRC.tcl]

# Repair keeps to the level's flavours
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

set block [ord::get_db_block]
set original_cells {}
foreach inst [$block getInsts] {
    dict set original_cells [$inst getName] 1
}

# --------------------------------------------------------------------
# Global placement, scan chains and spare cells
# --------------------------------------------------------------------

# Timing-driven placement keeps some of its trial resizes, and the
# clamps are held through it. The hold is lifted while stitching
# rewires nets into clamps, then set again over the chain clamps too.
# Placement is also routability-driven, because the hold buffers that
# the tree stage adds next to the scan flops crowd M2 to M4 there.
foreach {pattern sites} $placement_padding {
    set_placement_padding -instances [get_cells $pattern] -left $sites -right $sites
}
hold_clamps
global_placement -timing_driven -routability_driven -density $place_density
release_clamps

# Placement puts the FIFO's read side beside the storage that it reads,
# up to 150 um west of the clk_wfm pin, and the tree's wire out to it
# took clk_wfm insertion past its limit at both levels (137 and 157 ps
# against 130 and 127.4 ps). Each clk_wfm register and gate further west
# than the level's reach is moved east to that distance from the pin
# before the chains are stitched, and placement repair then mends their
# data paths.
if {[info exists wfm_register_reach]} {
    set pin_box [[$block findBTerm clk_wfm] getBBox]
    set west_limit [expr {[$pin_box xMin] - int($wfm_register_reach * [$block getDefUnits])}]
    set moved 0
    set wfm_loads {}
    foreach pin [get_pins [all_registers -clock clk_wfm -clock_pins]] {
        dict set wfm_loads [get_full_name [get_property $pin instance]] 1
    }
    foreach iterm [[$block findNet clk_wfm] getITerms] {
        dict set wfm_loads [[$iterm getInst] getName] 1
    }
    foreach name [dict keys $wfm_loads] {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        if {$x < $west_limit} {
            $inst setLocation $west_limit $y
            incr moved
        }
    }
    puts [format "place: %d clk_wfm registers and gates moved to within %.0f um of the pin" $moved $wfm_register_reach]
}

source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir spares.tcl]
puts "clamps: [hold_clamps] cells held as drawn"

with_output_to_variable setup_messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops
}
puts -nonewline $setup_messages
foreach line [split $setup_messages "\n"] {
    if {[regexp -nocase {warning|unconstrained|unclocked|loop} $line]} {
        fault "constraint: $line"
    }
}

# --------------------------------------------------------------------
# Ports and design rules
# --------------------------------------------------------------------

buffer_ports

# A top-level driver faster than the budgets' BUFx2 leaves too little
# hold at the first flop of a chain, whose clock arrives late against
# the mean. Each scan input gets a delay cell right behind its port
# buffer, which costs nothing in the 10 ns shift cycle.
set scan_delay_master HB3xp67_ASAP7_75t_R
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    set port_loads [[$bterm getNet] getITerms]
    set port_buffer [[lindex $port_loads 0] getInst]
    if {[llength $port_loads] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
        fault "ports: [$bterm getName] has no port buffer of its own"
        continue
    }
    lassign [$port_buffer getLocation] x y
    insert_buffer -net [get_nets [[[$port_buffer findITerm Y] getNet] getName]] \
        -buffer_cell $scan_delay_master -buffer_name scan_in${chain}_delay -net_name scan_in${chain}_buffered \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "ports: [hold_port_buffers] port buffers and [expr {[llength [port_delay_cells]] / 2}] delay cells held"
estimate_parasitics -placement

# scan_en is held by case analysis in func, yet it reaches every scan
# flop and clock gate, so its net is buffered like any other.
repair_design -case_ports
fence_new_cells $dsp_region $original_cells
detailed_placement

# --------------------------------------------------------------------
# Timing repair at the slow corner
# --------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
fence_new_cells $dsp_region $original_cells
detailed_placement

# --------------------------------------------------------------------
# Placement and supply checks
# --------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    fault "placement: $message"
}

release_clamps
release_port_buffers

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
foreach net {VDD_AO VDD_DSP VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fault "grid: $net $message"
    }
}

# --------------------------------------------------------------------
# Timing and congestion
# --------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
set placed_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
puts [format "wns: %.1f ps (func, SS, after placement repair)" $placed_wns]
if {$placed_wns < $placed_wns_limit} {
    fault [format "timing: wns %.1f ps is below the level's limit of %.1f ps" $placed_wns $placed_wns_limit]
}
puts [format "tns: %.1f ps (func, SS, after placement repair)" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]

set core [$block getCoreArea]
set dbu  [$block getDefUnits]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
}
puts [format "utilization: %.2f%% of the core after placement repair" \
    [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]]

with_output_to_variable route_messages {
    global_route -allow_congestion -verbose \
        -congestion_report_file [file join $results_dir 3_place_congestion.rpt]
}
puts -nonewline $route_messages
if {[regexp -line {^Total\s+\d+\s+\d+\s+(\S+)\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_messages \
        -> usage horizontal vertical overflow]} {
    puts "overflow: $overflow gcell edges at global route ($horizontal horizontal, $vertical vertical), usage $usage"
} else {
    fault "congestion: no global route summary"
}

write_db      [file join $results_dir 3_place.odb]
write_def     [file join $results_dir 3_place.def]
write_verilog [file join $results_dir 3_place.v]

if {[llength $faults] > 0} {
    puts "place: [llength $faults] faults"
    exit 1
}
