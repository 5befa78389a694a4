# ====================================================================
# supplies.tcl
# Cell supply connections by power domain
# ====================================================================

# A cell is on VDD_DSP when it belongs to the fence's group or, like
# taps and new buffers, sits inside the fence. Connections are made
# here because a region rule of the global connector leaves cells on
# the wrong supply.
proc connect_supplies {region_name} {
    set block  [ord::get_db_block]
    set region [$block findRegion $region_name]
    set fence  [lindex [$region getBoundaries] 0]
    set ao_net  [$block findNet VDD_AO]
    set dsp_net [$block findNet VDD_DSP]
    set vss_net [$block findNet VSS]
    set dsp_count 0
    set ao_count 0
    foreach inst [$block getInsts] {
        set on_dsp 0
        set group [$inst getGroup]
        if {$group ne "NULL" && [$group getName] eq $region_name} {
            set on_dsp 1
        } elseif {[$inst isPlaced]} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x > [$fence xMin] && $x < [$fence xMax] && $y > [$fence yMin] && $y < [$fence yMax]} {
                set on_dsp 1
            }
        }
        set power_net [expr {$on_dsp ? $dsp_net : $ao_net}]
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER"} {
                $iterm connect $power_net
            } elseif {$type eq "GROUND"} {
                $iterm connect $vss_net
            }
        }
        if {$on_dsp} {
            incr dsp_count
        } else {
            incr ao_count
        }
    }
    puts "supplies: $dsp_count instances on VDD_DSP, $ao_count on VDD_AO"
    return [list $dsp_count $ao_count]
}

# New buffers join no group. One whose every neighbour is in the DSP
# group is added to it, so that legalization keeps it inside the fence.
proc adopt_dsp_buffers {region_name} {
    set block  [ord::get_db_block]
    set group  [$block findGroup $region_name]
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        set inside 0
        set outside 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                set other_group [$neighbour getGroup]
                if {$other_group ne "NULL" && [$other_group getName] eq $region_name} {
                    incr inside
                } else {
                    incr outside
                }
            }
            if {[llength [$net getBTerms]] > 0} {
                incr outside
            }
        }
        if {$inside > 0 && $outside == 0} {
            $group addInst $inst
            incr adopted
        }
    }
    puts "fence: $adopted new buffers joined $region_name"
}
