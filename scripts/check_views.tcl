# ====================================================================
# check_views.tcl
# Read-back of the block's LEF and Liberty views
# ====================================================================

source [file join flow config.tcl]
set_thread_count $thread_count

set role      $::env(VIEWS_ROLE)
set corner    $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set work_dir  $::env(VIEWS_CHECK_DIR)
set abstract  [file join $views_dir ${level}.lef]
set model     [expr {[info exists ::env(VIEWS_LIBERTY)] ? $::env(VIEWS_LIBERTY) : [file join $views_dir ${level}_${corner}.lib]}]
set wrapper_constraints [expr {[info exists ::env(VIEWS_WRAPPER_SDC)] ? $::env(VIEWS_WRAPPER_SDC) : [file join tests views wrapper.sdc]}]
set figures_file [file join $work_dir layout_${corner}.txt]
file mkdir $work_dir

# --------------------------------------------------------------------
# Ports and tolerance
# --------------------------------------------------------------------

# Each figure of the model must be within this many picoseconds of the
# block's own timing on the routed layout at the same corner.
set tolerance 5.0

set compared_ports {
    {in_data[0]}   clk_eng input
    {in_data[31]}  clk_eng input
    pwr_req        clk_eng input
    out_ready      clk_wfm input
    in_ready       clk_eng output
    pwr_ack        clk_eng output
    {out_data[0]}  clk_wfm output
    {out_data[31]} clk_wfm output
}

# Every scan input must meet hold by this much with an ideal driver and
# the budget's minimum input delay of 0, read from the model as well.
set scan_ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend scan_ports "scan_in\[$chain\]" [expr {$chain == $scan_chain_count - 1 ? "clk_wfm" : "clk_eng"}]
}
foreach {port clock} $scan_ports {
    lappend compared_ports $port $clock input
}
set scan_hold_floor 3.0

set failures 0
proc fail {message} {
    global failures
    puts "VIEWS FAIL $message"
    incr failures
}

# Setup and hold of an input, and the late and early clock-to-output
# delay of an output, each for a rising and a falling port. Both
# sessions time the port against an ideal clock edge at the clock port,
# with no uncertainty, zero port delays and a 10 fF load, so that each
# slack reads one arc of the model. Only slacks are read, which every
# timer gives for a port.
proc port_figures {ports} {
    set_clock_uncertainty 0 [all_clocks]
    set figures {}
    foreach {port clock direction} $ports {
        set object [get_ports $port]
        set period [get_property [get_clocks $clock] period]
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock $object
            set names {setup hold}
        } else {
            set_output_delay 0 -clock $clock $object
            set_load 10 $object
            set names {late early}
        }
        lassign $names late_name early_name
        foreach edge {rise fall} {
            dict set figures "$port ${late_name}_$edge" [expr {$period - [get_property $object slack_max_$edge]}]
            set early [get_property $object slack_min_$edge]
            dict set figures "$port ${early_name}_$edge" [expr {$direction eq "input" ? -$early : $early}]
        }
    }
    return $figures
}

# --------------------------------------------------------------------
# Libraries of the corner
# --------------------------------------------------------------------

set typ_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend typ_libs {*}[glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib.gz]]
    }
    lappend typ_libs [file join $platform_dir lib NLDM asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib]
}
foreach master $macro_masters {
    lappend typ_libs [file join $platform_dir lib NLDM $master.lib]
}

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib [set ${corner}_libs] {
    if {$role eq "layout" || [lsearch -exact $macro_masters [file rootname [file tail $lib]]] < 0} {
        read_liberty $lib
    }
}

if {$role eq "layout"} {

    # ----------------------------------------------------------------
    # Block timing on the routed layout
    # ----------------------------------------------------------------

    foreach master $macro_masters {
        read_lef [file join $platform_dir lef $master.lef]
    }
    read_db [file join $results_dir 6_final.odb]
    set ::clock_tree_built 1
    read_sdc [file join $::env(VIEWS_SDC_DIR) [file tail [dict get $mode_constraints func]]]
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEWS_SPEF)

    # Hold at the scan inputs as the block times it, with no driving
    # cell. The budget's minimum input delay is set again from the mean
    # arrival on the extracted layout, since the SDC was read before it.
    set scan_outside {}
    foreach clock {clk_eng clk_wfm} {
        dict set scan_outside $clock [at_mean_arrival $clock]
    }
    foreach {port clock} $scan_ports {
        set_input_delay {*}[dict get $scan_outside $clock] -min 0 [get_ports $port]
    }
    set scan_slacks {}
    foreach {port clock} $scan_ports {
        set slacks {}
        foreach edge {rise fall} {
            set slack [get_property [get_ports $port] slack_min_$edge]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                fail "$port: no hold path on the layout"
                continue
            }
            dict set scan_slacks "$port $edge" $slack
            lappend slacks $slack
        }
        if {[llength $slacks] > 0} {
            puts [format "scan input %-12s hold %+7.1f ps (func, %s, ideal driver, layout)" \
                $port [tcl::mathfunc::min {*}$slacks] $corner]
        }
    }

    # The window of a scan input is its slack plus its hold arc, that
    # is the earliest arrival that the budget allows at the clock port
    # less the hold uncertainty. The model's arcs are read against it.
    set block_figures [port_figures $compared_ports]
    dict for {key slack} $scan_slacks {
        lassign $key port edge
        dict set block_figures "$port window_$edge" [expr {$slack + [dict get $block_figures "$port hold_$edge"]}]
    }

    set handle [open $figures_file w]
    dict for {key value} $block_figures {
        puts $handle [format "%-26s %10.2f" $key $value]
    }
    close $handle
    puts "views: block figures in $figures_file"

    # ----------------------------------------------------------------
    # Abstract against the layout
    # ----------------------------------------------------------------

    set block [ord::get_db_block]
    read_lef $abstract
    set master [[ord::get_db] findMaster $top_module]
    set die [$block getDieArea]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        fail "abstract: size [$master getWidth] by [$master getHeight], die [$die dx] by [$die dy]"
    }

    set signal_pins 0
    foreach bterm [$block getBTerms] {
        set mterm [$master findMTerm [$bterm getName]]
        if {$mterm eq "NULL"} {
            fail "abstract: no pin [$bterm getName]"
            continue
        }
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set placed {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set written {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend written [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[lsort $placed] ne [lsort $written]} {
            fail "abstract: pin [$bterm getName] is $written, placed $placed"
        }
        incr signal_pins
    }

    # Every bump gets one port of its net's pin, within its pad
    set bump_ports {}
    set handle [open $::env(VIEWS_BUMPS)]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] name net x y
        set pad [list [expr {($x - 8.0) * 1000}] [expr {($y - 8.0) * 1000}] [expr {($x + 8.0) * 1000}] [expr {($y + 8.0) * 1000}]]
        dict lappend bump_ports $net $pad
    }
    close $handle
    dict for {net pads} $bump_ports {
        set mterm [$master findMTerm $net]
        set ports [expr {$mterm eq "NULL" ? {} : [$mterm getMPins]}]
        if {[llength $ports] != [llength $pads]} {
            fail "abstract: $net has [llength $ports] ports for [llength $pads] bumps"
            continue
        }
        foreach mpin $ports {
            set inside 0
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    continue
                }
                foreach pad $pads {
                    lassign $pad x1 y1 x2 y2
                    if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
                        incr inside
                        break
                    }
                }
            }
            if {$inside == 0 || $inside != [llength [$mpin getGeometry]]} {
                fail "abstract: a port of $net lies outside its bump pads"
            }
        }
        puts "abstract: $net [llength $ports] bump ports"
    }
    puts "abstract: [$master getWidth] by [$master getHeight] nm, $signal_pins signal pins as placed"

} else {

    # ----------------------------------------------------------------
    # Wrapper with the block's views
    # ----------------------------------------------------------------

    read_lef $abstract
    read_liberty $model
    read_verilog [file join tests views wrapper.v]
    link_design wrapper

    set block  [ord::get_db_block]
    set master [[$block findInst u_demb] getMaster]
    set width  [expr {[$master getWidth] / 1000.0}]
    set height [expr {[$master getHeight] / 1000.0}]
    set die    [list 0 0 [expr {$width + 10.8}] [expr {$height + 10.8}]]
    initialize_floorplan -die_area $die -core_area $die -site $site_name
    place_inst -name u_demb -location {0 0} -status FIRM

    add_global_connection -net VDD_AO  -inst_pattern {^u_demb$} -pin_pattern {^VDD_AO$} -power
    add_global_connection -net VDD_DSP -inst_pattern {^u_demb$} -pin_pattern {^VDD_DSP$} -power
    add_global_connection -net VSS     -inst_pattern {^u_demb$} -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD_AO  -inst_pattern {^u_(launch|capture)$} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS     -inst_pattern {^u_(launch|capture)$} -pin_pattern {^VSS$} -ground
    global_connect

    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                if {[$iterm getNet] eq "NULL"} {
                    fail "supplies: [$inst getName]/[[$iterm getMTerm] getName] unconnected"
                } else {
                    puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
                }
            }
        }
    }

    read_sdc $wrapper_constraints
    set_propagated_clock [all_clocks]

    # One path into the block and one out of it
    report_checks -to [get_pins u_demb/in_valid] -path_delay min_max -digits 2
    report_checks -through [get_pins u_demb/out_valid] -to [get_pins u_capture/D] -path_delay min_max -digits 2
    foreach {name pin} {into u_demb/in_valid out u_capture/D} {
        foreach side {max min} {
            set slack [get_property [get_pins $pin] slack_$side]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                fail "$name: no $side path to $pin"
            } else {
                puts [format "path %-4s %s slack %8.2f ps (%s)" $name $side $slack $pin]
            }
        }
    }

    # ----------------------------------------------------------------
    # Model against the block
    # ----------------------------------------------------------------

    set block_figures {}
    if {[file exists $figures_file]} {
        set handle [open $figures_file]
        while {[gets $handle line] >= 0} {
            lassign $line port figure value
            dict set block_figures "$port $figure" $value
        }
        close $handle
    } else {
        fail "no block figures in $figures_file"
    }

    puts [format "%-14s %-11s %9s %9s %8s" port figure model block diff]
    set model_figures [port_figures $compared_ports]
    dict for {key value} $model_figures {
        lassign $key port figure
        if {![dict exists $block_figures $key]} {
            fail "$port $figure: no figure of the block"
            continue
        }
        set reference [dict get $block_figures $key]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            fail "$port $figure: no figure of the model"
            continue
        }
        set difference [expr {$value - $reference}]
        puts [format "%-14s %-11s %9.2f %9.2f %8.2f" $port $figure $value $reference $difference]
        if {abs($difference) > $tolerance} {
            fail "$port $figure: model $value ps, block $reference ps, beyond $tolerance ps"
        }
    }

    # ----------------------------------------------------------------
    # Scan input hold from the model
    # ----------------------------------------------------------------

    foreach {port clock} $scan_ports {
        set slacks {}
        foreach edge {rise fall} {
            set window "$port window_$edge"
            set arc "$port hold_$edge"
            if {![dict exists $block_figures $window] || ![dict exists $model_figures $arc]
                || abs([dict get $model_figures $arc]) > 1e6} {
                continue
            }
            lappend slacks [expr {[dict get $block_figures $window] - [dict get $model_figures $arc]}]
        }
        if {[llength $slacks] != 2} {
            fail "$port: no hold window of the block or no hold arc of the model"
            continue
        }
        set slack [tcl::mathfunc::min {*}$slacks]
        puts [format "scan input %-12s hold %+7.1f ps (func, %s, ideal driver, model)" $port $slack $corner]
        if {$slack < $scan_hold_floor} {
            fail [format "%s hold %.1f ps with an ideal driver, under %.1f ps" $port $slack $scan_hold_floor]
        }
    }
}

if {$failures > 0} {
    puts "VIEWS FAIL $corner $role: $failures faults"
    exit 1
}
puts "VIEWS PASS $corner $role"
