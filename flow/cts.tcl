# ====================================================================
# cts.tcl
# Clock trees, macro clock taps and post-tree repair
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
set input_db [expr {[info exists ::env(INPUT_DB)] ? $::env(INPUT_DB) : [file join $results_dir 3_place.odb]}]
read_db $input_db

set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [dict get $mode_constraints func]}]
read_sdc $sdc
source [file join $platform_dir setRC.tcl]

# The platform estimates clock wires at several times the resistance of
# M5, where the trunk and upper tree levels are routed.
set_wire_rc -clock -layer $clock_wire_layer

set_dont_use $repair_dont_use
# Trunk and upper tree levels run on M6 and M7, and the leaf nets on the
# signal layers
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_trunk_layers

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set original_cells {}
foreach inst [$block getInsts] {
    dict set original_cells [$inst getName] 1
}

# --------------------------------------------------------------------
# Macro clock pins off the tree
# --------------------------------------------------------------------

# The tree builder puts every macro on one macro tree, clocked well
# before the registers. Each macro clock pin is detached here and hung
# on the register tree once it is built. A coefficient macro is clocked
# through its own gate, so that gate's clock input is detached instead.
set detached {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]
            || ![string match -nocase *clk [[$iterm getMTerm] getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        set tap $iterm
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]
            && [llength [$net getITerms]] == 2} {
            set tap [[$driver getInst] findITerm CLK]
        }
        lappend detached [list $tap [[$tap getNet] getName] [$inst getName]]
        $tap disconnect
    }
}
puts "clock: [llength $detached] macro clock pins taken off the tree"
set tap_gates [lmap entry $detached {[[lindex $entry 0] getInst] getName}]

# --------------------------------------------------------------------
# Spare flops off the tree
# --------------------------------------------------------------------

# The always-on spare clusters stand on a grid out to both ends of the
# strip and the top of the column, far beyond the other ungated sinks.
# As sinks of the tree builder they stretched the always-on register
# tree by a level and made every clk_eng sink later, so their clock
# pins are taken off here and hung on the ungated clk_eng register tree
# once it is built. The DSP spares lie among the DSP registers, and the
# clk_wfm tree is small, so both keep their spares with the tree
# builder.
set dsp_root_gate u_dsp_gate.u_icg
set spare_clusters {}
foreach inst [$block getInsts] {
    if {![string match spare_*_flop* [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[[$clock_pin getNet] getName] ne "clk_eng"} {
        continue
    }
    regexp {^(spare_[a-z]+_[0-9]+)_} [$inst getName] -> cluster
    dict lappend spare_clusters $cluster $clock_pin
    $clock_pin disconnect
}
puts "clock: [llength [concat {*}[dict values $spare_clusters]]] spare flops in [dict size $spare_clusters] clusters taken off the tree"

# --------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------

# Every gated register sees one clock gate on its path, so the gates
# take the tree's SLVT flavour to keep insertion under its limit
set gate_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG*_ASAP7_75t_R [$master getName]]} {
        $inst swapMaster [[ord::get_db] findMaster [string map {_75t_R _75t_SL} [$master getName]]]
        incr gate_count
    }
}
puts "clock: $gate_count clock gates on SLVT"

# A level may ease the slew that the tree's leaves aim at, because each
# of the output FIFO's 128 storage words spans about 70 um behind its
# clock gate, and at the stock aim the tree put about four buffers
# behind each of those gates
set load_ratio_option {}
if {[info exists clock_leaf_load_ratio]} {
    set load_ratio_option [list -load_ratio $clock_leaf_load_ratio]
}
unset_dont_use $clock_buffers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_tree_skew -no_inverters {*}$load_ratio_option
set_dont_use $repair_dont_use
report_cts

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------
# Tree queries and taps
# --------------------------------------------------------------------

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the tree below an original clock net, through the tree's own
# buffers only, so a subtree behind a clock gate is never chosen.
proc tree_nets {root_name} {
    set block [ord::get_db_block]
    set found {}
    set queue [list [$block findNet $root_name]]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $found
}

# Registers behind a clock gate count in place of the gate, but the DSP
# root gate heads a tree of its own. Spare flops are left out, because
# they exchange no data with the macros and many stand far from them,
# at the column's top and the strip's ends.
proc register_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {![$iterm isInputSignal] || [string match BUF* [$master getName]] || [$master isBlock]
            || [string match spare_* [$inst getName]] || [$inst getName] eq $::dsp_root_gate} {
            continue
        }
        if {[string match ICG* [$master getName]]} {
            set gated_net [[$inst findITerm GCLK] getNet]
            if {$gated_net ne "NULL"} {
                lappend sinks {*}[gated_sinks $gated_net]
            }
            continue
        }
        lappend sinks $iterm
    }
    return $sinks
}

# The tree builder puts a buffer behind each always-on gate, so its
# registers are found through the buffers below it. Counted at those
# buffers, the always-on mean came out about 20 ps early.
proc gated_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isBlock]} {
            continue
        }
        if {[string match BUF* [$master getName]]} {
            set output_net [[[$iterm getInst] findITerm Y] getNet]
            if {$output_net ne "NULL"} {
                lappend sinks {*}[gated_sinks $output_net]
            }
            continue
        }
        lappend sinks $iterm
    }
    return $sinks
}

# Nets from a leaf up to the root of its tree, each driven by a tree
# buffer whose input lies on the next
proc tree_ancestors {net} {
    set found [list $net]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            break
        }
        lappend found $net
    }
    return $found
}

# Arrival midway between early and late, as the port budgets take it
proc sink_arrival {pin clock corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# The aim of a macro or a spare flop is the mean slow-corner arrival of
# the registers on its own tree, the DSP root gate's or the always-on
# one.
proc subtree_aims {detached} {
    set subtrees {}
    foreach entry $detached {
        set root_name [lindex $entry 1]
        if {[dict exists $subtrees $root_name]} {
            continue
        }
        set clock [expr {$root_name eq "clk_wfm" ? "clk_wfm" : "clk_eng"}]
        set total 0.0
        set count 0
        set leaves {}
        foreach net [tree_nets $root_name] {
            set sinks [register_sinks $net]
            if {[llength $sinks] == 0 || [$net getFirstOutput] eq "NULL"} {
                continue
            }
            lappend leaves $net
            foreach sink $sinks {
                set arrival [sink_arrival [iterm_name $sink] $clock slow]
                if {$arrival ne ""} {
                    set total [expr {$total + $arrival}]
                    incr count
                }
            }
        }
        dict set subtrees $root_name [list [expr {$total / max($count, 1)}] $leaves]
    }
    return $subtrees
}

# The port's net, the trunk above the DSP root gate and the padding that
# leads into the always-on branch take no tap, so that a tap moves with
# its registers when the branch is balanced.
proc trunk_net {net} {
    if {[$net getFirstOutput] eq "NULL"} {
        return 1
    }
    set tree_loads 0
    set other_loads 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[$inst getName] eq $::dsp_root_gate} {
            return 1
        }
        if {[string match BUF* [[$inst getMaster] getName]] && ![string match *_clock_buffer [$inst getName]]} {
            incr tree_loads
        } elseif {![string match *_clock_buffer [$inst getName]] && [lsearch -exact $::tap_gates [$inst getName]] < 0} {
            incr other_loads
        }
    }
    return [expr {$tree_loads == 1 && $other_loads == 0}]
}

# The tap (a macro buffer's input, or a coefficient gate's clock) is
# tried on the leaf net nearest the macro pin and on each net above it,
# and stays on the one that brings the macro nearest its aim.
proc hang_tap {tap macro_iterm leaves aim} {
    lassign [iterm_location $macro_iterm] pin_x pin_y
    set nearest ""
    set nearest_distance 1e12
    foreach net $leaves {
        lassign [iterm_location [$net getFirstOutput]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    set best ""
    set best_offset 1e9
    foreach net [tree_ancestors $nearest] {
        if {[trunk_net $net]} {
            continue
        }
        if {[$tap getNet] ne "NULL"} {
            $tap disconnect
        }
        $tap connect $net
        estimate_parasitics -placement
        set offset [expr {[sink_arrival [iterm_name $macro_iterm] clk_eng slow] - $aim}]
        if {abs($offset) < abs($best_offset)} {
            set best $net
            set best_offset $offset
        }
        if {$offset < -$::macro_clock_offset} {
            break
        }
    }
    $tap disconnect
    $tap connect $best

    # The macro's own buffer is then sized, because a gated macro clock
    # can stay early by more than the offset allowed on every tap
    set buffer [[[$macro_iterm getNet] getFirstOutput] getInst]
    set best_master [$buffer getMaster]
    foreach name $::macro_clock_buffer_sizes {
        $buffer swapMaster [[ord::get_db] findMaster $name]
        estimate_parasitics -placement
        set offset [expr {[sink_arrival [iterm_name $macro_iterm] clk_eng slow] - $aim}]
        if {abs($offset) < abs($best_offset)} {
            set best_master [$buffer getMaster]
            set best_offset $offset
        }
    }
    $buffer swapMaster $best_master

    # Where the tap and then the size, each chosen alone, leave the macro
    # outside the offset allowed, every pair of the two is tried. An
    # early tap with a weak buffer can land nearer than either alone.
    if {abs($best_offset) > $::macro_clock_offset} {
        foreach net [tree_ancestors $nearest] {
            if {[trunk_net $net]} {
                continue
            }
            $tap disconnect
            $tap connect $net
            foreach name $::macro_clock_buffer_sizes {
                $buffer swapMaster [[ord::get_db] findMaster $name]
                estimate_parasitics -placement
                set offset [expr {[sink_arrival [iterm_name $macro_iterm] clk_eng slow] - $aim}]
                if {abs($offset) < abs($best_offset)} {
                    set best $net
                    set best_master [$buffer getMaster]
                    set best_offset $offset
                }
            }
        }
        $tap disconnect
        $tap connect $best
        $buffer swapMaster $best_master
    }
    return [list $best_offset [$best getName] [$best_master getName]]
}

# A buffer taken out of the tree leaves its loads on its input net. It
# can be put back until it is removed.
proc bypass_buffer {buffer} {
    set input_net  [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    return [list $buffer $output_net $loads]
}

proc restore_buffer {bypass} {
    lassign $bypass buffer output_net loads
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output_net
    }
}

proc remove_buffer {bypass} {
    lassign $bypass buffer output_net loads
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
}

proc pin_arrival {iterm} {
    estimate_parasitics -placement
    return [sink_arrival [iterm_name $iterm] clk_eng slow]
}

# --------------------------------------------------------------------
# Trunk to the DSP root gate
# --------------------------------------------------------------------

# The tree builder drives the trunk from a buffer at the port and
# repeats it beside the DSP root gate, where the always-on branch forks
# off. The repeater adds a stage to every sink, so it is removed and the
# root buffer is sized to drive the trunk alone.
set clock_trunk_sizes {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set dsp_gate   [$block findInst $dsp_root_gate]
set gate_clock [$dsp_gate findITerm CLK]
set trunk {}
set net [$gate_clock getNet]
while {[$net getFirstOutput] ne "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
        break
    }
    set trunk [linsert $trunk 0 $inst]
    set net [[$inst findITerm A] getNet]
}
set trunk_before [pin_arrival $gate_clock]
if {[llength $trunk] > 0} {
    set root [lindex $trunk 0]
    foreach repeater [lrange $trunk 1 end] {
        remove_buffer [bypass_buffer $repeater]
    }
    set best_master [$root getMaster]
    set best_arrival 1e9
    foreach name $clock_trunk_sizes {
        $root swapMaster [[ord::get_db] findMaster $name]
        set arrival [pin_arrival $gate_clock]
        if {$arrival < $best_arrival} {
            set best_master [$root getMaster]
            set best_arrival $arrival
        }
    }
    $root swapMaster $best_master
}
puts [format "clock: trunk of %d buffers to the DSP root gate, now %s, gate clock %.1f ps (was %.1f ps)" \
    [llength $trunk] [[$root getMaster] getName] [pin_arrival $gate_clock] $trunk_before]

# --------------------------------------------------------------------
# Always-on branch against the DSP tree
# --------------------------------------------------------------------

# The tree builder pads the always-on branch at the fork by its own
# delay model, which prices the branch's long upper nets faster than the
# timer does. The coefficient macros' gates stand at the top of the
# column, and hung on those nets they add about 90 um of wire after the
# tree is balanced. Both made every always-on register 25 to 35 ps
# later than the DSP ones, which set the skew, the insertion and the
# port skew (the DSP chain ends against the decoder's input registers).
# Once the macros are hung, the padding between the fork and the
# branch's first split is dropped and sized by the timer until the
# means of both register trees meet.
set branch_sizes {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set dsp_root_name [[[$dsp_gate findITerm GCLK] getNet] getName]

proc register_offset {} {
    set means [subtree_aims [list [list {} clk_eng] [list {} $::dsp_root_name]]]
    return [expr {[lindex [dict get $means clk_eng] 0] - [lindex [dict get $means $::dsp_root_name] 0]}]
}

proc balance_always_on {} {
    global gate_clock branch_sizes
    set branch {}
    foreach iterm [[$gate_clock getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend branch $inst
        }
    }
    if {[llength $branch] != 1} {
        fault "clock: [llength $branch] always-on branches at the fork, none balanced"
        return
    }
    set inst [lindex $branch 0]
    while {1} {
        set loads {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set next [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![string match BUF* [[$next getMaster] getName]]} {
            break
        }
        set inst $next
        lappend branch $inst
    }
    set head    [lindex $branch end]
    set padding [lrange $branch 0 end-1]
    set probe   [lindex $loads 0]
    set offset  [register_offset]
    set aim     [expr {[pin_arrival $probe] - $offset}]

    # Padding buffers are dropped from the top, and the head is sized
    set best [list 1e9 0 [[$head getMaster] getName]]
    for {set dropped 0} {$dropped <= [llength $padding]} {incr dropped} {
        set bypasses [lmap buffer [lrange $padding 0 [expr {$dropped - 1}]] {bypass_buffer $buffer}]
        foreach name $branch_sizes {
            $head swapMaster [[ord::get_db] findMaster $name]
            set miss [expr {abs([pin_arrival $probe] - $aim)}]
            if {$miss < [lindex $best 0]} {
                set best [list $miss $dropped $name]
            }
        }
        foreach bypass [lreverse $bypasses] {
            restore_buffer $bypass
        }
    }
    lassign $best miss dropped name
    foreach buffer [lrange $padding 0 [expr {$dropped - 1}]] {
        remove_buffer [bypass_buffer $buffer]
    }
    $head swapMaster [[ord::get_db] findMaster $name]

    # Then each padding buffer that stays is sized
    foreach buffer [lrange $padding $dropped end] {
        set best_master [$buffer getMaster]
        foreach name $branch_sizes {
            $buffer swapMaster [[ord::get_db] findMaster $name]
            set trial [expr {abs([pin_arrival $probe] - $aim)}]
            if {$trial < $miss} {
                set best_master [$buffer getMaster]
                set miss $trial
            }
        }
        $buffer swapMaster $best_master
    }
    puts [format "clock: always-on registers %+.1f ps from the DSP registers (was %+.1f ps), %d of %d padding buffers dropped, head %s" \
        [register_offset] $offset $dropped [llength $padding] [[$head getMaster] getName]]
}

# --------------------------------------------------------------------
# Macro clock pins onto the register tree
# --------------------------------------------------------------------

# Each macro clock pin gets a buffer of its own beside it, because its
# 25 fF on a leaf net made it late by up to 130 ps
set taps {}
set subtrees [subtree_aims $detached]
foreach entry $detached {
    lassign $entry tap root_name macro_name

    set macro_iterm $tap
    if {[[$tap getMTerm] getName] eq "CLK"} {
        set gated_net [[[$tap getInst] findITerm GCLK] getNet]
        foreach iterm [$gated_net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro_iterm $iterm
            }
        }
    }
    lassign [iterm_location $macro_iterm] pin_x pin_y
    set macro_box [[$macro_iterm getInst] getBBox]
    set master [[ord::get_db] findMaster $macro_clock_buffer]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMin] - [$master getWidth] - $dbu}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + $dbu}]
    }
    set buffer_name "[[$macro_iterm getInst] getName].[[$macro_iterm getMTerm] getName]_clock_buffer"
    set buffer [odb::dbInst_create $block $master $buffer_name]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    if {[string match "${dsp_instance}.*" [[$macro_iterm getInst] getName]]} {
        [$block findGroup $dsp_region] addInst $buffer
    }
    set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
    $buffer_net setSigType CLOCK
    if {[$macro_iterm getNet] ne "NULL"} {
        [$buffer findITerm A] connect [$macro_iterm getNet]
        $macro_iterm disconnect
    } else {
        set tap [$buffer findITerm A]
    }
    [$buffer findITerm Y] connect $buffer_net
    $macro_iterm connect $buffer_net

    lassign [dict get $subtrees $root_name] aim leaves
    hang_tap $tap $macro_iterm $leaves $aim
    lappend taps [list $tap $root_name $macro_iterm]
}

# Where a coefficient gate hangs decides how much wire its branch
# drives, so the always-on mean moves with the choice. The taps are hung
# twice more on the loaded tree before the branch is balanced.
proc rehang_taps {report} {
    global taps macro_clock_offset
    set subtrees [subtree_aims $taps]
    foreach entry $taps {
        lassign $entry tap root_name macro_iterm
        lassign [dict get $subtrees $root_name] aim leaves
        lassign [hang_tap $tap $macro_iterm $leaves $aim] offset net_name buffer_master
        if {!$report} {
            continue
        }
        puts [format "macro clock: %-40s %+6.1f ps from its registers (mean %.1f ps), on %s by %s" \
            [iterm_name $macro_iterm] $offset $aim $net_name $buffer_master]
        if {abs($offset) > $macro_clock_offset} {
            fault [format "clock: %s is %.1f ps from its registers" [iterm_name $macro_iterm] $offset]
        }
    }
}

rehang_taps 0
rehang_taps 0
balance_always_on

# --------------------------------------------------------------------
# Spare flops onto the register tree
# --------------------------------------------------------------------

# Both flops of a cluster go on one leaf net of the always-on tree, the
# one among the nearest that brings them nearest the mean arrival of its
# registers without moving that leaf's own registers. Where every
# such leaf misses by more than the offset allowed (the strip's east end
# has only gate leaves near it, the column's top only far ones), the
# cluster gets a buffer of its own beside the leaf's driver, which keeps
# the long wire off the leaf, and the leaf and the size are chosen
# together. A level may add slower sizes.
set spare_leaf_choices  16
set spare_clock_offset  10
set spare_leaf_shift    2
set spare_buffer_sizes  {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
if {[info exists spare_tap_sizes]} {
    set spare_buffer_sizes $spare_tap_sizes
}

proc nearest_leaves {iterm leaves count} {
    lassign [iterm_location $iterm] x y
    set ranked {}
    foreach net $leaves {
        lassign [iterm_location [$net getFirstOutput]] leaf_x leaf_y
        lappend ranked [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $net]
    }
    return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {lindex $entry 1}]
}

proc move_pins {pins net} {
    foreach pin $pins {
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        if {$net ne ""} {
            $pin connect $net
        }
    }
}

# Offset of the probe from the aim, or nothing where a register already
# on the net moves by more than the shift allowed
proc spare_trial {probe witness witness_arrival aim} {
    set offset [expr {[pin_arrival $probe] - $aim}]
    set shift [expr {[sink_arrival [iterm_name $witness] clk_eng slow] - $witness_arrival}]
    if {abs($shift) > $::spare_leaf_shift} {
        return ""
    }
    return $offset
}

lassign [dict get [subtree_aims [list [list {} clk_eng]]] clk_eng] aim leaves
set spare_buffers 0
dict for {cluster pins} $spare_clusters {
    set probe [lindex $pins 0]
    set candidates {}
    move_pins $pins ""
    estimate_parasitics -placement
    foreach net [nearest_leaves $probe $leaves $spare_leaf_choices] {
        set witness [lindex [register_sinks $net] 0]
        lappend candidates [list $net $witness [sink_arrival [iterm_name $witness] clk_eng slow]]
    }
    set best_net ""
    set best_offset 1e9
    foreach candidate $candidates {
        lassign $candidate net witness witness_arrival
        move_pins $pins $net
        set offset [spare_trial $probe $witness $witness_arrival $aim]
        if {$offset ne "" && abs($offset) < abs($best_offset)} {
            set best_net $net
            set best_offset $offset
        }
    }
    move_pins $pins $best_net
    set driver "direct"

    if {abs($best_offset) > $spare_clock_offset} {
        set master [[ord::get_db] findMaster [lindex $spare_buffer_sizes 0]]
        set buffer [odb::dbInst_create $block $master clkbuf_$cluster]
        set buffer_net [odb::dbNet_create $block clknet_$cluster]
        $buffer_net setSigType CLOCK
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $buffer_net
        move_pins $pins $buffer_net
        set tap [$buffer findITerm A]
        set buffered ""
        set buffered_offset $best_offset
        foreach candidate $candidates {
            lassign $candidate net witness witness_arrival
            lassign [[[$net getFirstOutput] getInst] getLocation] x y
            $buffer setLocation $x [expr {$y + [[[[$net getFirstOutput] getInst] getMaster] getHeight]}]
            move_pins [list $tap] $net
            foreach name $spare_buffer_sizes {
                $buffer swapMaster [[ord::get_db] findMaster $name]
                set offset [spare_trial $probe $witness $witness_arrival $aim]
                if {$offset ne "" && abs($offset) < abs($buffered_offset)} {
                    set buffered [list $net $name $x $y]
                    set buffered_offset $offset
                }
            }
        }
        if {$buffered ne ""} {
            lassign $buffered net name x y
            move_pins [list $tap] $net
            $buffer swapMaster [[ord::get_db] findMaster $name]
            $buffer setLocation $x [expr {$y + [[$buffer getMaster] getHeight]}]
            set best_net $net
            set best_offset $buffered_offset
            set driver $name
            incr spare_buffers
        } else {
            move_pins $pins $best_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffer_net
        }
    }
    puts [format "spare clock: %-14s %+6.1f ps from its registers (mean %.1f ps), on %s, %s" \
        $cluster $best_offset $aim [$best_net getName] $driver]
}
puts "clock: [dict size $spare_clusters] spare clusters on the register tree, $spare_buffers through a buffer of their own"
foreach inst [$block getInsts] {
    if {[string match spare_*_flop* [$inst getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
        fault "clock: spare flop [$inst getName] has no clock"
    }
}

# --------------------------------------------------------------------
# clk_wfm tree
# --------------------------------------------------------------------

# The tree builder balances clk_wfm to its deepest path, the FIFO read
# gate with two levels behind it, and drives the FIFO from the port
# through a second buffer about 80 um away. Buffers are taken out or
# sized one at a time, the move that lowers the latest sink most being
# kept each round, while the skew stays under the bound; the timer then
# shows each sink's late arrival on estimated parasitics.
#
# Where several branches end at the latest sink, no one move lowers it.
# With wfm_mean_moves a move may instead lower the mean late arrival
# without raising the latest sink, and the read gate may be sized, alone
# or with the buffer behind it taken out (wfm_gate_sizes).
set wfm_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
               BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set wfm_skew_final [lindex [dict get $clock_limits clk_wfm] 1]

# Latest late arrival, skew between midway arrivals, and mean late
# arrival over every clk_wfm sink
proc wfm_arrivals {} {
    estimate_parasitics -placement
    set lates {}
    set mids {}
    foreach pin [get_pins [all_registers -clock clk_wfm -clock_pins]] {
        with_output_to_variable text {
            report_arrival -scene slow -digits 3 [get_full_name $pin]
        }
        if {[regexp {\(clk_wfm \^\) r (\S+):(\S+)} $text -> early late]} {
            lappend lates $late
            lappend mids [expr {($early + $late) / 2.0}]
        }
    }
    return [list [tcl::mathfunc::max {*}$lates] [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}] \
                 [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]]
}

# Buffers and clock gates of the tree, from the port down
proc wfm_cells {} {
    set buffers {}
    set gates {}
    set queue [list [[ord::get_db_block] findNet clk_wfm]]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match BUF* $master]} {
                lappend buffers $inst
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend gates $inst
                lappend queue [[$inst findITerm GCLK] getNet]
            }
        }
    }
    return [list $buffers $gates]
}

# Whether a trial result beats the base and the best move so far
proc wfm_better {result best base} {
    global wfm_skew_bound wfm_mean_moves
    lassign $result latest skew mean
    lassign $base base_latest base_skew base_mean
    if {$skew > $wfm_skew_bound} {
        return 0
    }
    if {!$wfm_mean_moves} {
        return [expr {$latest < $base_latest - 0.3 && ($best eq "" || $latest < [lindex $best 0])}]
    }
    if {$latest > $base_latest || ($latest >= $base_latest - 0.3 && $mean >= $base_mean - 0.3)} {
        return 0
    }
    lassign $best best_latest best_skew best_mean
    return [expr {$best eq "" || $latest < $best_latest || ($latest == $best_latest && $mean < $best_mean)}]
}

proc swap_master {inst name} {
    $inst swapMaster [[ord::get_db] findMaster $name]
}

# The tree builder puts its root beside the FIFO read side, up to
# 180 um west of the clk_wfm pin, so the port's own driver took that
# whole wire. Where the level names a port buffer, it stands at the pin
# and drives the wire instead.
if {[info exists wfm_port_buffer]} {
    set pin_box [[$block findBTerm clk_wfm] getBBox]
    set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
    set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
    insert_buffer -net [get_nets clk_wfm] -buffer_cell $wfm_port_buffer \
        -buffer_name clk_wfm_port_buffer -net_name clk_wfm_port \
        -location [list [expr {$pin_x - 2.0}] $pin_y]
    # The buffer and its net take a number after the names given
    set port_net [[$block findBTerm clk_wfm] getNet]
    set port_buffer [[lindex [$port_net getITerms] 0] getInst]
    [[$port_buffer findITerm Y] getNet] setSigType CLOCK
    puts "clock: clk_wfm port buffer $wfm_port_buffer at [format {%.1f %.1f} [expr {$pin_x - 2.0}] $pin_y]"
}

lassign [wfm_arrivals] wfm_before wfm_skew_before
set wfm_moves 0
while {1} {
    set base [wfm_arrivals]
    set best ""
    lassign [wfm_cells] buffers gates
    foreach buffer $buffers {
        set input_net [[$buffer findITerm A] getNet]

        # The port keeps its buffer
        if {[$input_net getName] ne "clk_wfm"} {
            set bypass [bypass_buffer $buffer]
            set result [wfm_arrivals]
            if {[wfm_better $result $best $base]} {
                set best   $result
                set move   [list remove $buffer]
            }
            foreach gate $gates {
                if {[[$gate findITerm GCLK] getNet] ne $input_net} {
                    continue
                }
                set master [$gate getMaster]
                foreach name $wfm_gate_sizes {
                    swap_master $gate $name
                    set result [wfm_arrivals]
                    if {[wfm_better $result $best $base]} {
                        set best   $result
                        set move   [list remove $buffer $gate $name]
                    }
                }
                $gate swapMaster $master
            }
            restore_buffer $bypass
        }
        set master [$buffer getMaster]
        foreach name $wfm_sizes {
            swap_master $buffer $name
            set result [wfm_arrivals]
            if {[wfm_better $result $best $base]} {
                set best   $result
                set move   [list size $buffer $name]
            }
        }
        $buffer swapMaster $master
    }
    foreach gate $gates {
        set master [$gate getMaster]
        foreach name $wfm_gate_sizes {
            swap_master $gate $name
            set result [wfm_arrivals]
            if {[wfm_better $result $best $base]} {
                set best   $result
                set move   [list size $gate $name]
            }
        }
        $gate swapMaster $master
    }
    if {$best eq ""} {
        break
    }
    lassign $move kind inst name gate_name
    if {$kind eq "size"} {
        set text "[$inst getName] to $name"
        swap_master $inst $name
    } elseif {$name eq ""} {
        set text "[$inst getName] taken out"
        remove_buffer [bypass_buffer $inst]
    } else {
        set text "[$inst getName] taken out, [$name getName] to $gate_name"
        remove_buffer [bypass_buffer $inst]
        swap_master $name $gate_name
    }
    incr wfm_moves
    puts [format "clock: clk_wfm move %d, %s, latest %.1f ps, skew %.1f ps, mean %.1f ps" \
        $wfm_moves $text {*}$best]
}
lassign [wfm_arrivals] wfm_after wfm_skew_after
puts [format "clock: clk_wfm latest sink %.1f ps, skew %.1f ps (was %.1f and %.1f ps), %d moves" \
    $wfm_after $wfm_skew_after $wfm_before $wfm_skew_before $wfm_moves]
if {$wfm_skew_after > max($wfm_skew_final, $wfm_skew_before)} {
    fault [format "clock: clk_wfm skew %.1f ps after its moves" $wfm_skew_after]
}

# --------------------------------------------------------------------
# Port registers against the mean
# --------------------------------------------------------------------

# Port budgets and port skew count from the mean arrival of every
# clk_eng register. The decoder's input registers came out about 12 ps
# after that mean, and a configuration register at a scan output 25 ps,
# so hold repair padded the input paths and took their setup margin.
# Each leaf driver of port registers that stand off the mean is resized
# or hung one or two nets higher, whichever brings its port registers
# nearest the mean without taking any of its registers outside the
# tree's spread.
set port_register_offset 4.0
set port_buffer_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
                       BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set port_gate_sizes   {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL
                       ICGx5_ASAP7_75t_SL}

# Clock pins of the registers behind the input ports and ahead of the
# output ports. The scan ports' paths are traced through the arcs that
# the functional case analysis turns off.
proc port_register_pins {} {
    set pins {}
    foreach port [get_ports {in_valid in_data[*] pwr_req scan_in[*]}] {
        foreach pin [get_fanout -from $port -endpoints_only -flat -trace_arcs all] {
            set clock_pin [get_pins -quiet [get_full_name [get_property $pin instance]]/CLK]
            if {$clock_pin ne ""} {
                dict set pins [get_full_name $clock_pin] 1
            }
        }
    }
    foreach port [get_ports {in_ready pwr_ack scan_out[*]}] {
        foreach pin [get_fanin -to $port -startpoints_only -flat -trace_arcs all] {
            if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
                dict set pins [get_full_name $pin] 1
            }
        }
    }
    set clocked {}
    foreach name [dict keys $pins] {
        if {[sink_arrival $name clk_eng slow] ne ""} {
            lappend clocked $name
        }
    }
    return $clocked
}

proc clock_iterm {name} {
    set inst [[ord::get_db_block] findInst [file dirname $name]]
    return [$inst findITerm [file tail $name]]
}

# Largest distance of a group's port registers from the aim, or 1e9
# when any register on the driver's net leaves the tree's spread
proc group_offset {port_pins all_pins aim earliest latest} {
    estimate_parasitics -placement
    foreach name $all_pins {
        set arrival [sink_arrival $name clk_eng slow]
        if {$arrival ne "" && ($arrival > $latest || $arrival < $earliest)} {
            return 1e9
        }
    }
    set worst 0.0
    foreach name $port_pins {
        set arrival [sink_arrival $name clk_eng slow]
        if {$arrival ne "" && abs($arrival - $aim) > abs($worst)} {
            set worst [expr {$arrival - $aim}]
        }
    }
    return $worst
}

proc balance_port_registers {} {
    estimate_parasitics -placement
    set_propagated_clock [all_clocks]
    set arrivals {}
    foreach pin [get_pins [all_registers -rise_clock clk_eng -edge_triggered -clock_pins]] {
        set cell [get_property $pin instance]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        set arrival [sink_arrival [get_full_name $pin] clk_eng slow]
        if {$arrival ne ""} {
            lappend arrivals $arrival
        }
    }
    set aim    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest   [tcl::mathfunc::max {*}$arrivals]

    # The registers behind a clock gate are moved first through the
    # gate, then each leaf driver on its own
    set port_pins [port_register_pins]
    foreach through_gates {1 0} {
        balance_port_groups [port_groups $port_pins $through_gates] $aim $earliest $latest
    }
    estimate_parasitics -placement
}

# Port register clock pins by the cell that moves them: their leaf
# driver, or the clock gate above the buffers that lead to it
proc port_groups {port_pins through_gates} {
    set groups {}
    foreach name $port_pins {
        set driver [[[clock_iterm $name] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set mover $inst
        while {$through_gates && [string match BUF* [[$inst getMaster] getName]]} {
            set above [[[$inst findITerm A] getNet] getFirstOutput]
            if {$above eq "NULL"} {
                break
            }
            set inst [$above getInst]
            if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ne $::dsp_root_gate} {
                set mover $inst
            }
        }
        dict lappend groups [$mover getName] $name
    }
    return $groups
}

proc balance_port_groups {groups aim earliest latest} {
    dict for {driver_name port_pins} $groups {
        set driver [[ord::get_db_block] findInst $driver_name]
        set master [$driver getMaster]
        set gate   [string match ICG* [$master getName]]
        set output [$driver findITerm [expr {$gate ? "GCLK" : "Y"}]]
        set tap    [$driver findITerm [expr {$gate ? "CLK" : "A"}]]
        set all_pins [lmap iterm [gated_sinks [$output getNet]] { iterm_name $iterm }]
        set start [group_offset $port_pins $all_pins $aim $earliest $latest]
        if {abs($start) <= $::port_register_offset} {
            continue
        }

        set home [$tap getNet]
        set nets {}
        foreach net [tree_ancestors $home] {
            if {[llength $nets] == 3} {
                break
            }
            if {$net eq $home || ![trunk_net $net]} {
                lappend nets $net
            }
        }
        set sizes [expr {$gate ? $::port_gate_sizes : $::port_buffer_sizes}]
        set best [list $start $home $master]
        foreach net $nets {
            $tap disconnect
            $tap connect $net
            foreach size $sizes {
                $driver swapMaster [[ord::get_db] findMaster $size]
                set offset [group_offset $port_pins $all_pins $aim $earliest $latest]
                if {abs($offset) < abs([lindex $best 0])} {
                    set best [list $offset $net [$driver getMaster]]
                }
            }
        }
        lassign $best offset net best_master
        $tap disconnect
        $tap connect $net
        $driver swapMaster $best_master
        puts [format "clock: port registers of %s %+.1f to %+.1f ps from the mean %.1f ps, %s on %s" \
            $driver_name $start $offset $aim [$best_master getName] [$net getName]]
    }
}

# --------------------------------------------------------------------
# Scan chains by clock leaf
# --------------------------------------------------------------------

source [file join $flow_dir scan_reorder.tcl]

# --------------------------------------------------------------------
# Repair after the tree
# --------------------------------------------------------------------

# Repair would resize or remove the buffers placed by hand (macro and
# spare clock buffers). They are released afterwards, since the supply
# connection refuses to touch a dont_touch cell.
#
# Port budgets count from the mean clock arrival over the clock's
# registers, which the SDC takes when it is read. Read before the parasitics, it
# took a register 7 ps off sign-off's at the fast corner, and hold at
# the scan inputs came out that much worse at sign-off.
estimate_parasitics -placement
read_sdc $sdc
set_propagated_clock [all_clocks]
set_dont_touch [get_cells -quiet [list $macro_clock_buffer_cells clkbuf_spare_*]]
hold_clamps
hold_port_buffers
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
unset_dont_use $hold_cell_masters
repair_timing -hold -hold_margin $hold_margin
set_dont_use $repair_dont_use
release_clamps
release_port_buffers
unset_dont_touch [get_cells -quiet [list $macro_clock_buffer_cells clkbuf_spare_*]]
fence_new_cells $dsp_region $original_cells
detailed_placement

# Repair and legalization move the registers' mean, so every tap is
# hung again, the always-on branch balanced again, and hold is repaired
# once more around the macros.
estimate_parasitics -placement
rehang_taps 1
balance_always_on
balance_port_registers
estimate_parasitics -placement
read_sdc $sdc
set_propagated_clock [all_clocks]
set_dont_touch [get_cells -quiet [list $macro_clock_buffer_cells clkbuf_spare_*]]
hold_clamps
hold_port_buffers
unset_dont_use $hold_cell_masters
repair_timing -hold -hold_margin $hold_margin
set_dont_use $repair_dont_use
release_clamps
release_port_buffers
unset_dont_touch [get_cells -quiet [list $macro_clock_buffer_cells clkbuf_spare_*]]
fence_new_cells $dsp_region $original_cells
detailed_placement

if {[catch {check_placement -verbose} message]} {
    fault "placement: $message"
}
lassign [connect_supplies $dsp_region] dsp_supplied ao_supplied misplaced
if {$misplaced > 0} {
    fault "supplies: $misplaced cells on the wrong side of the fence"
}

# --------------------------------------------------------------------
# Clock and timing reports
# --------------------------------------------------------------------

estimate_parasitics -placement
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1
    report_clock_skew -scenes $corner -digits 1
    report_clock_skew -hold -scenes $corner -digits 1
}

# Insertion and skew over every sink, macro clock pins included
foreach clock {clk_eng clk_wfm} {
    set sinks [get_pins [all_registers -clock $clock -clock_pins]]
    foreach pin [get_pins -quiet *.u_macro/*clk] {
        if {[lsearch -exact $sinks $pin] < 0} {
            lappend sinks $pin
        }
    }
    foreach corner {slow fast} {
        set arrivals {}
        foreach pin $sinks {
            if {[string match ICG* [get_property [get_property $pin instance] ref_name]]} {
                continue
            }
            set arrival [sink_arrival [get_full_name $pin] $clock $corner]
            if {$arrival ne ""} {
                dict set arrivals [get_full_name $pin] $arrival
            }
        }
        set values [dict values $arrivals]
        set earliest [tcl::mathfunc::min {*}$values]
        set latest   [tcl::mathfunc::max {*}$values]
        set mean     [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "clock: %s %s, %d sinks, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
            $clock $corner [llength $values] $earliest $latest $mean [expr {$latest - $earliest}]]
        if {$corner eq "slow" && ($latest > $insertion_limit || $latest - $earliest > $skew_limit)} {
            fault [format "clock: %s over its insertion or skew limit at the slow corner" $clock]
        }
        dict for {pin arrival} $arrivals {
            if {[string match *.u_macro/* $pin]} {
                puts [format "clock: %s %s %-40s %+6.1f ps from the mean" $clock $corner $pin [expr {$arrival - $mean}]]
            }
        }
    }
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1

set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_SL $master]} {
        incr slvt
    }
}
puts [format "slvt: %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
puts [format "wns: %.1f ps (func, after the tree)" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts [format "tns: %.1f ps (func, after the tree)" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts [format "hold: %.1f ps (func, after the tree)" [expr {1e12 * [sta::worst_slack_cmd min]}]]

write_db  [file join $results_dir 4_cts.odb]
write_def [file join $results_dir 4_cts.def]

if {[llength $faults] > 0} {
    puts "cts: [llength $faults] faults"
    exit 1
}
