# ====================================================================
# finish.tcl
# Final views of the patched layout and timing through the change
# ====================================================================

source [file join flow config.tcl]
set_thread_count $thread_count

set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco1"}]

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

# The base's final layout is timed the same way (ECO_STEP=base), for
# the figures before the change, and nothing is written
set base_step [expr {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "base"}]
if {$base_step} {
    read_def [file join $results_dir 6_final.def]
} else {
    read_def [file join $eco_dir eco_routed.def]
}
set block [ord::get_db_block]
set step  [expr {$base_step ? "base" : "change"}]

# --------------------------------------------------------------------
# Final views
# --------------------------------------------------------------------

if {!$base_step} {
    write_db      [file join $eco_dir 6_final.odb]
    write_def     [file join $eco_dir 6_final.def]
    write_verilog -remove_cells $filler_masters [file join $eco_dir 6_final.v]
}

# --------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------

# As the base's finishing stage times its layout
set ::clock_tree_built 1
read_sdc constraints/demb_func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
read_sdc constraints/demb_func.sdc
set_propagated_clock [all_clocks]

# Worst paths through an output of each spare that the change uses
set handle [open [file join $eco_dir eco_nets.txt]]
set touched [split [string trim [read $handle]] "\n"]
close $handle
set used_spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match *_tielo [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend used_spares [$inst getName]
            }
        }
    }
}
# The base is timed through the two gates whose inputs the change taps
if {$base_step} {
    set used_spares {u_track._1630_ u_track._1679_}
}
puts "eco: $step timed through [llength $used_spares] cells"

set faults 0
foreach {corner kind label} {slow max setup fast min hold slow min hold fast max setup} {
    set worst ""
    foreach pin [get_pins -of_objects [get_cells $used_spares] -filter "direction == output"] {
        set path [find_timing_paths -path_delay $kind -scene $corner -through $pin]
        if {[llength $path] == 0} {
            continue
        }
        set slack [get_property [lindex $path 0] slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        puts "ECO FAULT $step: no $label path through the change at $corner"
        incr faults
        continue
    }
    puts [format "eco: %s worst %s slack through the change at %s %.1f ps" $step $label $corner $worst]
}

set through [get_pins [expr {$base_step ? "u_track._1630_/Y" : "spare_ao_17_nand3/Y"}]]
report_checks -path_delay max -scene slow -through $through -format full_clock_expanded -fields {capacitance slew} -digits 1
report_checks -path_delay min -scene fast -through $through -format full_clock_expanded -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
puts [format "wns: %s %.1f ps (func, extracted)" $step [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts [format "hold: %s %.1f ps (func, extracted)" $step [expr {1e12 * [sta::worst_slack_cmd min]}]]

# --------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------

# Extracted as the own clock check extracts a layout without them: the
# via resistance of the platform's RC file, every net at full detail.
# The open timer's extraction of the same wires, which the check makes
# for the base, reads clk_eng insertion 1.6 ps longer.
if {!$base_step} {
    source [file join $platform_dir setRC.tcl]
    extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
    write_spef [file join $eco_dir 6_final.spef]
}

if {$faults > 0} {
    exit 1
}
