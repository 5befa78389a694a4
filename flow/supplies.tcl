# ====================================================================
# supplies.tcl
# Cell supply connections and holds during repair
# ====================================================================

# A cell is on VDD_DSP when it belongs to the fence's group, or when it
# is a tap or endcap inside the fence. Connections are made here
# because a region rule of the global connector leaves cells on the
# wrong supply. A logic cell on the wrong side of the fence is counted
# as misplaced.
proc connect_supplies {region_name} {
    set block  [ord::get_db_block]
    set region [$block findRegion $region_name]
    set fence  [lindex [$region getBoundaries] 0]
    set ao_net  [$block findNet VDD_AO]
    set dsp_net [$block findNet VDD_DSP]
    set vss_net [$block findNet VSS]
    set dsp_count 0
    set ao_count 0
    set misplaced 0
    foreach inst [$block getInsts] {
        set master  [$inst getMaster]
        set group   [$inst getGroup]
        set member  [expr {$group ne "NULL" && [$group getName] eq $region_name}]
        set inside  0
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set inside [expr {$x > [$fence xMin] && $x < [$fence xMax] && $y > [$fence yMin] && $y < [$fence yMax]}]
        }
        if {[$master getType] eq "CORE_WELLTAP"} {
            set on_dsp $inside
        } else {
            set on_dsp $member
            if {[$inst isPlaced] && ![$master isBlock] && $member != $inside} {
                incr misplaced
            }
        }
        set power_net [expr {$on_dsp ? $dsp_net : $ao_net}]
        # Spare cells are dont_touch and keep the supplies given at
        # their creation, which a held cell's pins cannot change.
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER" && [$iterm getNet] ne $power_net} {
                $iterm connect $power_net
            } elseif {$type eq "GROUND" && [$iterm getNet] ne $vss_net} {
                $iterm connect $vss_net
            }
        }
        if {$on_dsp} {
            incr dsp_count
        } else {
            incr ao_count
        }
    }
    puts "supplies: $dsp_count instances on VDD_DSP, $ao_count on VDD_AO, $misplaced on the wrong side of the fence"
    return [list $dsp_count $ao_count $misplaced]
}

# --------------------------------------------------------------------
# Cells added by the layout
# --------------------------------------------------------------------

# A new cell joins the DSP group when every load it drives is in the
# group, or when a DSP cell drives it and its loads are only clamps,
# since ahead of a clamp the signal is unpowered with the DSP off.
# Buffer chains need several passes. Other new cells left inside the
# fence are moved to its nearest edge, so that legalization puts them
# on VDD_AO rows and not deep inside the region.
proc fence_new_cells {region_name original_cells} {
    set block  [ord::get_db_block]
    set group  [$block findGroup $region_name]
    set fence  [lindex [[$block findRegion $region_name] getBoundaries] 0]
    set adopted 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [dict exists $original_cells [$inst getName]]} {
                continue
            }
            set driver_in_dsp 0
            set dsp_loads 0
            set clamp_loads 0
            set other_loads 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                if {[$iterm isInputSignal]} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal] && [[$other getInst] getGroup] ne "NULL"} {
                            set driver_in_dsp 1
                        }
                    }
                    continue
                }
                incr other_loads [llength [$net getBTerms]]
                foreach other [$net getITerms] {
                    set load [$other getInst]
                    if {$load eq $inst || ![$other isInputSignal]} {
                        continue
                    }
                    if {[$load getGroup] ne "NULL"} {
                        incr dsp_loads
                    } elseif {[string match u_clamp.* [$load getName]]} {
                        incr clamp_loads
                    } else {
                        incr other_loads
                    }
                }
            }
            if {$other_loads == 0 && ($clamp_loads == 0 ? $dsp_loads > 0 : $driver_in_dsp)} {
                $group addInst $inst
                incr adopted
                set changed 1
            }
        }
    }

    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] <= [$fence xMin] || [$box yMax] <= [$fence yMin]
            || [$box xMin] >= [$fence xMax] || [$box yMin] >= [$fence yMax]} {
            continue
        }
        set to_west  [expr {[$box xMax] - [$fence xMin]}]
        set to_south [expr {[$box yMax] - [$fence yMin]}]
        if {$to_west < $to_south} {
            $inst setLocation [expr {[$fence xMin] - [$box dx]}] [$box yMin]
        } else {
            $inst setLocation [$box xMin] [expr {[$fence yMin] - [$box dy]}]
        }
        incr moved
    }
    puts "fence: $adopted new cells joined $region_name, $moved always-on cells moved out of it"
}

# --------------------------------------------------------------------
# Clamps during repair
# --------------------------------------------------------------------

# Clamps stay as drawn, with nothing between a DSP output and its
# clamp: repair may neither merge a clamp into the logic behind it nor
# put an always-on buffer on a net that the DSP drives. Every repair is
# run between these two, since the supply pins of a held cell cannot
# be connected.
proc hold_clamps {} {
    set cells [get_cells -quiet {u_clamp.* scan_out_gate*}]
    set_dont_touch $cells
    set_dont_touch [get_nets -quiet -of_objects [get_pins -quiet u_clamp.*/A]]
    return [llength $cells]
}

proc release_clamps {} {
    unset_dont_touch [get_cells -quiet {u_clamp.* scan_out_gate*}]
    unset_dont_touch [get_nets -quiet -of_objects [get_pins -quiet u_clamp.*/A]]
}

# --------------------------------------------------------------------
# Port buffers during repair
# --------------------------------------------------------------------

# Setup repair rebuffers a critical port with an inverter or hangs logic
# on the port net, which leaves the port without its buffer. The nets
# between a port and its own buffer are held while repair runs, and so
# are the delay cells behind a scan input's buffer, which repair would
# otherwise resize into a buffer or remove.
proc port_buffer_nets {} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} {
            continue
        }
        if {[string match BUF* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} {
            lappend nets $net
        }
    }
    return $nets
}

# Delay cells (HB*) in a row behind a port buffer, each with the net
# that drives it
proc port_delay_cells {} {
    set cells {}
    foreach net [port_buffer_nets] {
        set driver [[lindex [$net getITerms] 0] getInst]
        while {1} {
            set output [[$driver findITerm Y] getNet]
            if {$output eq "NULL" || [llength [$output getITerms]] != 2} {
                break
            }
            set next NULL
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] ne $driver && [$iterm isInputSignal]} {
                    set next [$iterm getInst]
                }
            }
            if {$next eq "NULL" || ![string match HB* [[$next getMaster] getName]]} {
                break
            }
            lappend cells $next $output
            set driver $next
        }
    }
    return $cells
}

proc hold_port_buffers {} {
    set nets [port_buffer_nets]
    foreach net $nets {
        $net setDoNotTouch 1
    }
    foreach {cell net} [port_delay_cells] {
        $cell setDoNotTouch 1
        $net setDoNotTouch 1
    }
    return [llength $nets]
}

proc release_port_buffers {} {
    foreach {cell net} [port_delay_cells] {
        $cell setDoNotTouch 0
        $net setDoNotTouch 0
    }
    foreach net [port_buffer_nets] {
        $net setDoNotTouch 0
    }
}

# --------------------------------------------------------------------
# Scan enable tree during timing repair
# --------------------------------------------------------------------

# scan_en is constant in func, so timing repair finds no path through
# its buffer tree and shrinks its drivers for area. One was left as an
# INVx1 on 15 scan enable pins (438 ps of slew at sign-off against 320
# ps). The route stage holds the tree's buffers and inverters while its
# timing repair runs, after design repair has sized them.
proc scan_enable_cells {} {
    set cells {}
    set queue [list [[ord::get_db_block] findNet scan_en]]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            lappend cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $cells
}

proc hold_scan_enable {} {
    set cells [scan_enable_cells]
    foreach cell $cells {
        $cell setDoNotTouch 1
    }
    return $cells
}

proc release_scan_enable {cells} {
    foreach cell $cells {
        $cell setDoNotTouch 0
    }
}
