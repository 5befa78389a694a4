# ====================================================================
# scan_swap.tcl
# Plain flops replaced by their scan twins
# ====================================================================

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# --------------------------------------------------------------------
# Flops to swap
# --------------------------------------------------------------------

# Synchronizer stages stay plain flops, so that no chain passes through
# a crossing. The reset synchronizers use the asynchronous flop, which
# has no scan twin and is not in the list of plain masters. The stages
# are matched as whole names, because datapath registers such as
# stage1_out also begin with the word.
set synchronizer_pattern {*.stage[12]$*}
set plain_flops {}
set synchronizer_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $plain_flop_masters} {
        continue
    }
    if {[string match $synchronizer_pattern [$inst getName]]} {
        incr synchronizer_count
        continue
    }
    lappend plain_flops $inst
}

# --------------------------------------------------------------------
# Swap
# --------------------------------------------------------------------

# The scan flop is a new instance under the old name, in the old
# instance's group so that the DSP fence keeps it. Until the chains are
# stitched after placement, SI is looped back to the flop's own QN,
# which keeps the input driven without a tie net across the block.
set swapped {dsp 0 ao 0}
foreach inst $plain_flops {
    # the scan twin keeps the flop's threshold flavour
    set flavour    [lindex [split [[$inst getMaster] getName] _] end]
    set scan_cell  [[ord::get_db] findMaster [dict get $scan_masters $flavour]]
    set flop_name  [$inst getName]
    set flop_group [$inst getGroup]
    set flop_clock [[$inst findITerm CLK] getNet]
    set flop_data  [[$inst findITerm D] getNet]
    set flop_out   [[$inst findITerm QN] getNet]
    if {$flop_out eq "NULL"} {
        set flop_out [odb::dbNet_create $block "${flop_name}_qn"]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $scan_cell $flop_name]
    if {$flop_group ne "NULL"} {
        $flop_group addInst $scan_flop
    }
    [$scan_flop findITerm CLK] connect $flop_clock
    [$scan_flop findITerm D] connect $flop_data
    [$scan_flop findITerm QN] connect $flop_out
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $flop_out

    if {[string match "${dsp_instance}\[./\]*" $flop_name]} {
        dict incr swapped dsp
    } else {
        dict incr swapped ao
    }
}

puts [format "scan swap: %d flops in %s, %d always-on, %d synchronizer stages kept" \
    [dict get $swapped dsp] $dsp_instance [dict get $swapped ao] $synchronizer_count]

# --------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------

# Synthesis ties the test enable of the gates that it infers. Shift
# must open every gate, so each SE pin moves to scan_en, and a tie cell
# left without a load goes with its net.
set gate_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set old_net  [$test_pin getNet]
    if {$old_net eq $scan_enable} {
        continue
    }
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr gate_count
    if {$old_net eq "NULL"} {
        continue
    }
    set loads 0
    set drivers {}
    foreach pin [$old_net getITerms] {
        if {[$pin isOutputSignal]} {
            lappend drivers [$pin getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
        foreach driver $drivers {
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old_net
    }
}
puts [format "scan swap: %d clock gates moved to scan_en" $gate_count]
