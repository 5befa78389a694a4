# ====================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# ====================================================================

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------------
# Clock of each scan flop
# --------------------------------------------------------------------

# Walks from a clock pin back to its port, through clock gates (their
# CLK input) and through buffers and inverters (their only input).
proc clock_port {net} {
    global clock_port_of
    set name [$net getName]
    if {[info exists clock_port_of($name)]} {
        return $clock_port_of($name)
    }
    set port ""
    if {[llength [$net getBTerms]]} {
        set port [[lindex [$net getBTerms] 0] getName]
    } else {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} {
                continue
            }
            set driver [$iterm getInst]
            if {[string match ICG* [[$driver getMaster] getName]]} {
                set port [clock_port [[$driver findITerm CLK] getNet]]
            } else {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        set port [clock_port [$input getNet]]
                    }
                }
            }
        }
    }
    set clock_port_of($name) $port
    return $port
}

# --------------------------------------------------------------------
# Scan flops by domain and clock
# --------------------------------------------------------------------

set scan_members {dsp {} engine {} waveform {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set flop_port [clock_port [[$inst findITerm CLK] getNet]]
    if {[string match "${dsp_instance}\[./\]*" [$inst getName]]} {
        set flop_domain dsp
    } elseif {$flop_port eq "clk_eng"} {
        set flop_domain engine
    } elseif {$flop_port eq "clk_wfm"} {
        set flop_domain waveform
    } else {
        error "scan stitch: [$inst getName] is clocked from '$flop_port'"
    }
    dict lappend scan_members $flop_domain $inst
}

# --------------------------------------------------------------------
# Chains by location
# --------------------------------------------------------------------

# Each domain is cut into vertical slices of equal count, west to east.
# Inside a slice the chain runs in bands of 10 um, east and west in
# turn, so that every link is short.
proc order_slice {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

set chain_plan {dsp {0 1 2 3 4 5 6 7} engine {8 9 10} waveform {11}}
set chain_band [expr {10 * $dbu}]
set scan_chains {}
dict for {flop_domain chain_numbers} $chain_plan {
    set domain_flops {}
    foreach inst [dict get $scan_members $flop_domain] {
        lappend domain_flops [list [lindex [$inst getLocation] 0] $inst]
    }
    set domain_flops [lmap entry [lsort -integer -index 0 $domain_flops] {lindex $entry 1}]
    set slice_count [llength $chain_numbers]
    set domain_total [llength $domain_flops]
    for {set k 0} {$k < $slice_count} {incr k} {
        set slice_first [expr {$k * $domain_total / $slice_count}]
        set slice_last  [expr {($k + 1) * $domain_total / $slice_count - 1}]
        dict set scan_chains [lindex $chain_numbers $k] [order_slice [lrange $domain_flops $slice_first $slice_last] $chain_band]
    }
}

# --------------------------------------------------------------------
# Clamp enable
# --------------------------------------------------------------------

set clamp_enable NULL
foreach inst [$block getInsts] {
    if {[string match u_clamp.* [$inst getName]]} {
        set clamp_enable [[$inst findITerm B] getNet]
        break
    }
}
set clamp_cell [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_enable [$block findNet scan_en]

# --------------------------------------------------------------------
# Chain ends
# --------------------------------------------------------------------

set fence      [lindex [[$block findRegion $dsp_region] getBoundaries] 0]
set dsp_group  [$block findGroup $dsp_region]
set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set driver_cell [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]

# New cells are placed by hand, since legalization would otherwise take
# them from the origin and leave them in the southwest corner.
proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------
# Stitch
# --------------------------------------------------------------------

# Frees an output port from the tie cell that held it low, and removes
# the tie and buffer cells that are then left without loads.
proc release_port {block port} {
    set net [$port getNet]
    $port disconnect
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "NULL"} {
            break
        }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

dict for {chain chain_flops} $scan_chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set chain_link [$scan_in getNet]
    if {$chain_link eq "NULL"} {
        set chain_link [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $chain_link
    }

    foreach inst $chain_flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $chain_link
        set chain_link [[$inst findITerm QN] getNet]
    }

    # A DSP chain leaves its region through a clamp of its own, like
    # every other DSP output, so a powered-down region cannot drive an
    # unknown value onto scan_out.
    if {$chain < 8} {
        set last_flop [[lindex $chain_flops end] getBBox]
        set x [expr {min(max([$last_flop xMin], [$fence xMin]), [$fence xMax] - [$driver_cell getWidth])}]

        # The net into a clamp is held during repair, so a DSP buffer just
        # inside the fence drives it, and the run from the chain's last
        # flop stays inside the region, where repair may buffer it.
        set driver [odb::dbInst_create $block $driver_cell "u_dsp.scan_chain${chain}_driver"]
        set driven [odb::dbNet_create $block "u_dsp.scan_chain${chain}_end"]
        [$driver findITerm A] connect $chain_link
        [$driver findITerm Y] connect $driven
        $dsp_group addInst $driver
        place_near $driver $x [$fence yMin]
        set chain_link $driven

        set chain_clamp [odb::dbInst_create $block $clamp_cell "u_clamp.scan_chain$chain"]
        set chain_clamped [odb::dbNet_create $block "u_clamp.scan_chain${chain}_out"]
        [$chain_clamp findITerm A] connect $chain_link
        [$chain_clamp findITerm B] connect $clamp_enable
        [$chain_clamp findITerm Y] connect $chain_clamped
        place_near $chain_clamp $x [expr {[$fence yMin] - $row_height}]
        set chain_link $chain_clamped
    }

    # Chains end on flops without reset, so scan_out is held low outside
    # shift; it would otherwise be unknown after reset in functional use.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_gate [odb::dbInst_create $block $clamp_cell "scan_out_gate$chain"]
    set out_gated [odb::dbNet_create $block "scan_out_gated$chain"]
    [$out_gate findITerm A] connect $chain_link
    [$out_gate findITerm B] connect $scan_enable
    [$out_gate findITerm Y] connect $out_gated
    set port_x [expr {([[$scan_out getBBox] xMin] + [[$scan_out getBBox] xMax]) / 2}]
    set port_x [expr {min(max($port_x, [$core xMin]), [$core xMax] - [$driver_cell getWidth])}]
    place_near $out_gate $port_x [$core yMin]
    set chain_link $out_gated

    # Port buffering leaves these outputs out, so each gets its own here.
    # Its output net takes the port's name, and no net shares a name with
    # an instance, which a netlist reader refuses.
    release_port $block $scan_out
    set out_buffer [odb::dbInst_create $block $driver_cell "scan_out_buffer$chain"]
    set out_buffered [odb::dbNet_create $block "scan_out\[$chain\]"]
    [$out_buffer findITerm A] connect $chain_link
    [$out_buffer findITerm Y] connect $out_buffered
    place_near $out_buffer $port_x [expr {[$core yMin] + $row_height}]
    $scan_out connect $out_buffered
}

# --------------------------------------------------------------------
# Chain file
# --------------------------------------------------------------------

set chain_report [open $placed_chain_file w]
puts $chain_report "# Chain order from scan_in to scan_out, one flop a line."
puts $chain_report "# Every SDFHx1 shifts its QN to the next SI, so each flop inverts:"
puts $chain_report "# a bit leaves scan_out inverted when the chain length is odd."
puts $chain_report "# DSP chains pass their clamp (u_clamp.scan_chainN) before scan_out."
puts $chain_report "# Names are those of the Verilog netlist."
dict for {chain chain_flops} $scan_chains {
    set flop_domain [expr {$chain < 8 ? "dsp" : ($chain < 11 ? "engine" : "waveform")}]
    set chain_clock [expr {$chain < 11 ? "clk_eng" : "clk_wfm"}]
    set inverts [expr {[llength $chain_flops] % 2 ? "yes" : "no"}]
    puts $chain_report "chain $chain domain $flop_domain clock $chain_clock length [llength $chain_flops] inverts $inverts"
    foreach inst $chain_flops {
        puts $chain_report "  [regsub -all {\\} [$inst getName] {}]"
    }
}
close $chain_report

dict for {chain chain_flops} $scan_chains {
    puts [format "scan chain %2d: %5d flops" $chain [llength $chain_flops]]
}
