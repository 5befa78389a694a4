# ====================================================================
# scan_reorder.tcl
# Scan chains reordered by clock leaf after the tree
# ====================================================================

# Each chain keeps its flops, its head and its end. Only the order
# changes: flops on one leaf net follow each other, so a link between
# them sees no clock skew and needs no hold buffer.

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------------
# Chains as stitched after placement
# --------------------------------------------------------------------

set flop_by_name {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flop_by_name [regsub -all {\\} [$inst getName] {}] $inst
    }
}

set stitched_chains {}
set chain_header {}
set handle [open $placed_chain_file]
while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> chain]} {
        dict set stitched_chains $chain {}
        dict set chain_header $chain $line
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        if {![dict exists $flop_by_name $name]} {
            error "scan reorder: chain $chain names $name, which is not a scan flop"
        }
        dict lappend stitched_chains $chain [dict get $flop_by_name $name]
    }
}
close $handle
if {[dict size $stitched_chains] != $scan_chain_count} {
    error "scan reorder: [dict size $stitched_chains] chains in $placed_chain_file"
}

# --------------------------------------------------------------------
# Order by leaf
# --------------------------------------------------------------------

proc flop_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_first {items points start} {
    set ordered {}
    lassign $start x y
    while {[llength $items] > 0} {
        set best 0
        set best_distance inf
        set index 0
        foreach item $items {
            lassign [dict get $points $item] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        lappend ordered $item
        lassign [dict get $points $item] x y
        set items [lreplace $items $best $best]
    }
    return $ordered
}

# Leaves are taken nearest first from the chain's head, and the flops
# of each leaf nearest first from where the chain stands.
proc leaf_order {flops} {
    set leaves {}
    set points {}
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        dict set points $inst [flop_point $inst]
    }
    set centres {}
    dict for {leaf members} $leaves {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [dict get $points $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        dict set centres $leaf [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    }
    set position [dict get $points [lindex $flops 0]]
    set ordered {}
    foreach leaf [nearest_first [dict keys $leaves] $centres $position] {
        set members [nearest_first [dict get $leaves $leaf] $points $position]
        lappend ordered {*}$members
        set position [dict get $points [lindex $members end]]
    }
    return [list $ordered [dict size $leaves]]
}

# --------------------------------------------------------------------
# Restitch
# --------------------------------------------------------------------

# Buffers and inverters that placement repair put on the old links are
# left without loads once the links move, and are removed with their nets.
proc remove_unloaded {block net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"
            || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            return
        }
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

set reordered_chains {}
set removed_before [llength [$block getInsts]]
dict for {chain flops} $stitched_chains {
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    set chain_end [$block findInst [expr {$chain < 8 ? "u_dsp.scan_chain${chain}_driver" : "scan_out_gate$chain"}]]
    if {$chain_end eq "NULL"} {
        error "scan reorder: chain $chain has no end cell"
    }
    set end_input [$chain_end findITerm A]

    lassign [leaf_order $flops] ordered leaf_count
    set old_nets {}
    set link $head_net
    foreach inst $ordered {
        set scan_input [$inst findITerm SI]
        lappend old_nets [$scan_input getNet]
        $scan_input disconnect
        $scan_input connect $link
        set link [[$inst findITerm QN] getNet]
    }
    lappend old_nets [$end_input getNet]
    $end_input disconnect
    $end_input connect $link
    foreach net $old_nets {
        remove_unloaded $block $net
    }

    dict set reordered_chains $chain $ordered
    puts [format "scan reorder: chain %2d, %5d flops on %4d clock leaves" $chain [llength $ordered] $leaf_count]
}
puts "scan reorder: [expr {$removed_before - [llength [$block getInsts]]}] link buffers removed"

# --------------------------------------------------------------------
# Chain file
# --------------------------------------------------------------------

set chain_report [open $scan_chain_file w]
puts $chain_report "# Chain order from scan_in to scan_out, one flop a line, by clock leaf."
puts $chain_report "# Every SDFHx1 shifts its QN to the next SI, so each flop inverts:"
puts $chain_report "# a bit leaves scan_out inverted when the chain length is odd."
puts $chain_report "# DSP chains pass their clamp (u_clamp.scan_chainN) before scan_out."
puts $chain_report "# Names are those of the Verilog netlist."
dict for {chain ordered} $reordered_chains {
    puts $chain_report [dict get $chain_header $chain]
    foreach inst $ordered {
        puts $chain_report "  [regsub -all {\\} [$inst getName] {}]"
    }
}
close $chain_report
