# ====================================================================
# spare_trial.tcl
# Trial of the set-in-status change on always-on spares
# ====================================================================

# Status beat bit 21 becomes the coefficient set of a DSP record:
#   bit21 = send_status & head_dsp & entry_set[head_pointer]
# The status beat drives 0 there today. The term is OR-ed into both
# inputs of the bypass product of the gate that drives the FIFO's
# staged bit 21, which is 0 in a status beat, so no path of the base
# gets a deeper cone. Runs on a copy of the final layout in a scratch
# folder and changes nothing in the build.

source [file join flow config.tcl]
set_thread_count $thread_count

set trial_dir [expr {[info exists ::env(TRIAL_DIR)] ? $::env(TRIAL_DIR) : "build/spare_trial"}]
file mkdir $trial_dir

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
read_db [file join $results_dir 6_final.odb]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------------
# Tapped nets of the base
# --------------------------------------------------------------------

# Names of the layout keep the netlist's escapes, so they are matched
# without them
proc find_inst {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "trial: $pattern matches [llength $found] cells"
    }
    return [lindex $found 0]
}

proc pin_net {pattern pin} {
    set net [[[find_inst $pattern] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "trial: $pattern/$pin is open"
    }
    return $net
}

# Registers have only an inverted output. send_status and head_dsp are
# the two inputs of the AND term that puts head_dsp into status bit 20:
# send_status also selects bits 15 to 19 and the bypass, head_dsp also
# qualifies the lost-record status.
set taps [dict create]
for {set entry 0} {$entry < 8} {incr entry} {
    dict set taps entry_set_n$entry [pin_net "u_track.entry_set\\\[$entry\\\]*" QN]
}
for {set bit 0} {$bit < 3} {incr bit} {
    dict set taps head_pointer_n$bit [pin_net "u_track.head_pointer\\\[$bit\\\]*" QN]
}
set status_term [find_inst u_track._1679_]
dict set taps head_dsp    [[$status_term findITerm A1] getNet]
dict set taps send_status [[$status_term findITerm A2] getNet]
set write_flop [find_inst "u_fifo.staged_data\\\[21\\\]*"]
set output_gate [[[[$write_flop findITerm D] getNet] getFirstOutput] getInst]
if {![string match AO221* [[$output_gate getMaster] getName]]} {
    error "trial: staged bit 21 is driven by [[$output_gate getMaster] getName], not an AO221"
}

# The gate's A1 and A2 (bypass data and bypass select) come from
# inverters, whose inputs give their complements
foreach {pin tap} {A1 bypass_data_n A2 bypass_select_n} {
    set inverter [[[[$output_gate findITerm $pin] getNet] getFirstOutput] getInst]
    if {![string match INV* [[$inverter getMaster] getName]]} {
        error "trial: [$output_gate getName]/$pin is not driven by an inverter"
    }
    dict set taps $tap [[$inverter findITerm A] getNet]
    dict set taps ${tap}_old [[$output_gate findITerm $pin] getNet]
}
dict for {name net} $taps {
    puts [format "trial: tap %-14s %s" $name [$net getName]]
}

# --------------------------------------------------------------------
# Timing through the taps
# --------------------------------------------------------------------

# Extraction changes the wires in memory, so the base is timed in a
# session of its own (TRIAL_STEP=base) and the change in another.
proc extracted_timing {} {
    global platform_dir
    set ::clock_tree_built 1
    extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
    read_sdc constraints/demb_func.sdc
    set_propagated_clock [all_clocks]
}

proc worst_through {pin kind corner} {
    set path [find_timing_paths -path_delay $kind -scene $corner -through $pin]
    if {[llength $path] == 0} {
        return ""
    }
    return [get_property [lindex $path 0] slack]
}

proc report_taps {step} {
    global taps
    dict for {name net} $taps {
        set driver [$net getFirstOutput]
        set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set setup [worst_through $pin max slow]
        set hold  [worst_through $pin min fast]
        puts [format "trial: %-6s through %-14s setup %7s ps (slow), hold %7s ps (fast)" $step $name \
            [expr {$setup eq "" ? "none" : [format %.1f $setup]}] [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
    }
    puts [format "trial: %-6s design wns %.1f ps, hold %.1f ps (func, extracted)" $step \
        [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}]]
}

if {[info exists ::env(TRIAL_STEP)] && $::env(TRIAL_STEP) eq "base"} {
    extracted_timing
    report_taps base
    exit 0
}

# --------------------------------------------------------------------
# Change on the spares
# --------------------------------------------------------------------

# Instance, expected master, and pin to net. Nets of the change are new;
# the others are taps. The multiplexer of entry_set by head_pointer is a
# tree of AOI22 whose polarity alternates by level.
set change {
    spare_ao_16_inva   INVx2_ASAP7_75t_R     {A head_pointer_n0 Y head_pointer_0}
    spare_ao_16_invb   INVx2_ASAP7_75t_R     {A head_pointer_n1 Y head_pointer_1}
    spare_ao_16_invc   INVx2_ASAP7_75t_R     {A head_pointer_n2 Y head_pointer_2}
    spare_ao_17_inva   INVx2_ASAP7_75t_R     {A head_pointer_0 Y head_pointer_0_n}
    spare_ao_17_invb   INVx2_ASAP7_75t_R     {A head_pointer_1 Y head_pointer_1_n}
    spare_ao_17_invc   INVx2_ASAP7_75t_R     {A head_pointer_2 Y head_pointer_2_n}
    spare_ao_16_aoi22a AOI22xp5_ASAP7_75t_R  {A1 entry_set_n0 A2 head_pointer_0_n B1 entry_set_n1 B2 head_pointer_0 Y set_01}
    spare_ao_16_aoi22b AOI22xp5_ASAP7_75t_R  {A1 entry_set_n2 A2 head_pointer_0_n B1 entry_set_n3 B2 head_pointer_0 Y set_23}
    spare_ao_16_aoi22c AOI22xp5_ASAP7_75t_R  {A1 entry_set_n4 A2 head_pointer_0_n B1 entry_set_n5 B2 head_pointer_0 Y set_45}
    spare_ao_16_aoi22d AOI22xp5_ASAP7_75t_R  {A1 entry_set_n6 A2 head_pointer_0_n B1 entry_set_n7 B2 head_pointer_0 Y set_67}
    spare_ao_17_aoi22a AOI22xp5_ASAP7_75t_R  {A1 set_01 A2 head_pointer_1_n B1 set_23 B2 head_pointer_1 Y set_03_n}
    spare_ao_17_aoi22b AOI22xp5_ASAP7_75t_R  {A1 set_45 A2 head_pointer_1_n B1 set_67 B2 head_pointer_1 Y set_47_n}
    spare_ao_17_aoi22c AOI22xp5_ASAP7_75t_R  {A1 set_03_n A2 head_pointer_2_n B1 set_47_n B2 head_pointer_2 Y head_set}
    spare_ao_17_nand3  NAND3xp33_ASAP7_75t_R {A send_status B head_dsp C head_set Y status_set_n}
    spare_ao_18_nand2a NAND2xp5_ASAP7_75t_R  {A bypass_data_n B status_set_n Y bypass_data_or_set}
    spare_ao_18_nand2b NAND2xp5_ASAP7_75t_R  {A bypass_select_n B status_set_n Y bypass_select_or_set}
}
set rewired {A1 bypass_data_or_set A2 bypass_select_or_set}

# Every spare is checked before it is wired: its master, that it is
# still unused with its inputs on its own tie, and where it stands.
set new_nets [dict create]
set used_spares {}
foreach {name master_name pins} $change {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fault "trial: no spare $name"
        continue
    }
    if {[[$inst getMaster] getName] ne $master_name} {
        fault "trial: $name is [[$inst getMaster] getName], not $master_name"
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_ao_*_tie [$net getName]])} {
            fault "trial: $name/[[$iterm getMTerm] getName] is not tied"
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            fault "trial: $name/[[$iterm getMTerm] getName] already drives [$net getName]"
        }
    }
    lassign [$inst getLocation] x y
    puts [format "trial: %-20s %-22s at %6.1f %6.1f" $name $master_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend used_spares $inst
}
if {[llength $faults] > 0} {
    puts "trial: [llength $faults] faults"
    exit 1
}

global_route -start_incremental
proc trial_net {name} {
    global taps new_nets block
    if {[dict exists $taps $name]} {
        return [dict get $taps $name]
    }
    if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block trial_$name]
    }
    return [dict get $new_nets $name]
}
foreach {name master_name pins} $change {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie ne "NULL"} {
            $tie setDoNotTouch 0
            $iterm disconnect
            $tie setDoNotTouch 1
        }
        $iterm connect [trial_net $net_name]
    }
    $inst setDoNotTouch 1
}
foreach {pin net_name} $rewired {
    set iterm [$output_gate findITerm $pin]
    $iterm disconnect
    $iterm connect [trial_net $net_name]
}

# Nets whose pins changed are routed again
set routed_nets [dict values $new_nets]
foreach name {send_status head_dsp bypass_data_n bypass_data_n_old bypass_select_n bypass_select_n_old} {
    lappend routed_nets [dict get $taps $name]
}
for {set entry 0} {$entry < 8} {incr entry} {
    lappend routed_nets [dict get $taps entry_set_n$entry]
}
for {set bit 0} {$bit < 3} {incr bit} {
    lappend routed_nets [dict get $taps head_pointer_n$bit]
}
foreach net $routed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_trunk_layers
global_route -end_incremental
set_thread_count $route_threads
detailed_route -output_drc [file join $trial_dir markers.rpt] \
    -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top
set_thread_count $thread_count

set markers 0
if {[file exists [file join $trial_dir markers.rpt]]} {
    set handle [open [file join $trial_dir markers.rpt]]
    set markers [regexp -all {bbox = } [read $handle]]
    close $handle
} else {
    fault "trial: the router wrote no marker report"
}
puts "trial: $markers router markers after the change"

# --------------------------------------------------------------------
# Nets and timing
# --------------------------------------------------------------------

foreach net $routed_nets {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
    puts [format "trial: net %-34s %2d pins, %6.1f um" [$net getName] [llength [$net getITerms]] $length]
    if {$wire eq "NULL" && [llength [$net getITerms]] > 1} {
        fault "trial: [$net getName] is not routed"
    }
}

write_def [file join $trial_dir trial.def]

extracted_timing
report_taps change

set through [get_pins spare_ao_17_nand3/Y]
report_checks -path_delay max -scene slow -through $through -format full_clock_expanded -fields {capacitance slew} -digits 1
report_checks -path_delay min -scene fast -through $through -format full_clock_expanded -digits 1
foreach {corner kind} {slow max slow min fast max fast min} {
    set worst ""
    foreach pin [get_pins -of_objects [get_cells [lmap inst $used_spares {$inst getName}]] -filter "direction == output"] {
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
        fault "trial: no $kind path through the change at $corner"
        continue
    }
    set label [expr {$kind eq "max" ? "setup" : "hold"}]
    puts [format "trial: worst %s slack through the change at %s %.1f ps" $label $corner $worst]
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded -digits 1

if {[llength $faults] > 0} {
    puts "trial: [llength $faults] faults"
    exit 1
}
