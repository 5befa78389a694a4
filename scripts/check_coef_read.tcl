# ====================================================================
# check_coef_read.tcl
# Gate count of the coefficient read, out and back
# ====================================================================

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set netlist      $::env(LAYOUT_NETLIST)
set top_module   demb

# --------------------------------------------------------------------
# Limits and names
# --------------------------------------------------------------------

# Clamp, address select, read-data select and at most two buffers or
# delay cells, over the whole read
set gate_limit        5
set request_registers {u_dsp.u_mm.*}
set capture_registers {u_dsp.u_mm.*}
set coefficient_macros {u_coef.u_set0.u_macro u_coef.u_set1.u_macro}
set request_pins      {addr_in* ce_in}
set read_pins         {rd_out*}
set clamp_cells       {u_clamp.*}

set misses 0
proc miss {message} {
    global misses
    puts "MISS $message"
    incr misses
}

# --------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib.gz]
    }
    read_liberty [file join $platform_dir lib NLDM asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach master {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty [file join $platform_dir lib NLDM $master.lib]
}
read_verilog $netlist
link_design $top_module

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

proc cell_label {cell} {
    return "[get_full_name $cell] ([get_property $cell ref_name])"
}

# --------------------------------------------------------------------
# Chains out, from the request registers to the macro pins
# --------------------------------------------------------------------

# Longest chain of cells from a request register to the pin, as a list
# of cells, or "none" where no request register drives the pin. With
# clamps barred, any chain found is a path around the isolation.
proc chain_to {pin bar_clamps} {
    global registers request_registers clamp_cells chain_to_memo
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
        return none
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} {
        return [expr {[string match $request_registers $name] ? {} : "none"}]
    }
    if {$bar_clamps && [string match $clamp_cells $name]} {
        return none
    }
    set key [list $name $bar_clamps]
    if {[info exists chain_to_memo($key)]} {
        return $chain_to_memo($key)
    }
    set best none
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set chain [chain_to $input $bar_clamps]
        if {$chain ne "none" && ($best eq "none" || [llength $chain] + 1 > [llength $best])} {
            set best [concat $chain [list $cell]]
        }
    }
    set chain_to_memo($key) $best
    return $best
}

# --------------------------------------------------------------------
# Chains back, from the read data to the capture registers
# --------------------------------------------------------------------

proc chain_from {pin} {
    global registers capture_registers chain_from_memo
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return none
    }
    set key [get_full_name $net]
    if {[info exists chain_from_memo($key)]} {
        return $chain_from_memo($key)
    }
    set best none
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {[dict exists $registers $name]} {
            if {[string match $capture_registers $name] && $best eq "none"} {
                set best {}
            }
            continue
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            set chain [chain_from $output]
            if {$chain ne "none" && ($best eq "none" || [llength $chain] + 1 > [llength $best])} {
                set best [concat [list $cell] $chain]
            }
        }
    }
    set chain_from_memo($key) $best
    return $best
}

# --------------------------------------------------------------------
# Count
# --------------------------------------------------------------------

set worst_out none
set worst_back none
foreach macro_name $coefficient_macros {
    set macro [get_cells -quiet $macro_name]
    if {[llength $macro] != 1} {
        miss "no macro $macro_name"
        continue
    }
    puts $macro_name

    set macro_out none
    set request_count 0
    foreach pattern $request_pins {
        foreach pin [get_pins -quiet -of_objects $macro -filter "name =~ $pattern"] {
            incr request_count
            set chain [chain_to $pin 0]
            if {$chain eq "none"} {
                miss "[get_full_name $pin] is driven by no request register"
                continue
            }
            puts [format "  out  %-32s %d cells: %s" [get_full_name $pin] [llength $chain] \
                [join [lmap cell $chain {get_property $cell ref_name}] " > "]]
            if {[chain_to $pin 1] ne "none"} {
                miss "[get_full_name $pin] is reached from a request register past the clamps"
            }
            if {$macro_out eq "none" || [llength $chain] > [llength [lindex $macro_out 1]]} {
                set macro_out [list [get_full_name $pin] $chain]
            }
        }
    }

    set macro_back none
    set read_count 0
    foreach pattern $read_pins {
        foreach pin [get_pins -quiet -of_objects $macro -filter "name =~ $pattern"] {
            incr read_count
            set chain [chain_from $pin]
            if {$chain eq "none"} {
                miss "[get_full_name $pin] reaches no capture register"
                continue
            }
            if {$macro_back eq "none" || [llength $chain] > [llength [lindex $macro_back 1]]} {
                set macro_back [list [get_full_name $pin] $chain]
            }
        }
    }

    puts "  $request_count request pins, $read_count read pins"
    foreach {direction worst} [list out $macro_out back $macro_back] {
        if {$worst eq "none"} {
            miss "$macro_name: no chain $direction"
            continue
        }
        lassign $worst pin chain
        puts "  worst chain $direction, [llength $chain] cells, at $pin"
        foreach cell $chain {
            puts "    [cell_label $cell]"
        }
    }
    if {$macro_out ne "none" && ($worst_out eq "none" || [llength [lindex $macro_out 1]] > [llength [lindex $worst_out 1]])} {
        set worst_out $macro_out
    }
    if {$macro_back ne "none" && ($worst_back eq "none" || [llength [lindex $macro_back 1]] > [llength [lindex $worst_back 1]])} {
        set worst_back $macro_back
    }
}

if {$worst_out eq "none" || $worst_back eq "none"} {
    miss "the coefficient read was not found"
} else {
    set gates_out  [llength [lindex $worst_out 1]]
    set gates_back [llength [lindex $worst_back 1]]
    set gates      [expr {$gates_out + $gates_back}]
    puts "FIGURE coef_read_gates_out $gates_out"
    puts "FIGURE coef_read_gates_back $gates_back"
    puts "FIGURE coef_read_gates $gates"
    if {$gates > $gate_limit} {
        miss "coefficient read has $gates gates, limit $gate_limit"
    }
}

puts "check_coef_read: $misses misses"
if {$misses > 0} {
    exit 1
}
