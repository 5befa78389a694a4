# ====================================================================
# floorplan.tcl
# Outline, fence, macros, pins, taps and grid
# ====================================================================

set flow_dir [file dirname [info script]]
source [file join $flow_dir config.tcl]
set_thread_count $thread_count

# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
}
foreach lib $slow_libs {
    read_liberty $lib
}

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : [file join $results_dir 1_synth.v]}]
set sdc     [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/demb_func.sdc"}]
read_verilog $netlist
link_design $top_module
read_sdc $sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------------
# Outline from utilization
# --------------------------------------------------------------------

proc master_area {master} {
    set dbu [[ord::get_db_block] getDefUnits]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set scan_area   [master_area [[ord::get_db] findMaster $scan_master]]
set cell_area   0.0
set macro_area  0.0
set scan_growth 0.0
set flop_count  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[lsearch -exact $plain_flop_masters [$master getName]] >= 0
        && ![string match $sync_flop_pattern [$inst getName]]} {
        set scan_growth [expr {$scan_growth + $scan_area - $area}]
        incr flop_count
    }
}

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set row_height  [expr {double([$site getHeight]) / $dbu}]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set core_area   [expr {($cell_area + $scan_growth + $macro_area) / $target_utilization}]
set core_rows   [expr {int(ceil(sqrt($core_area / $core_aspect) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set core_sites  [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width  [expr {$core_sites * $site_width}]

puts [format "outline: cells %.1f um2, scan growth %.1f um2 (%d flops), macros %.1f um2" \
    $cell_area $scan_growth $flop_count $macro_area]
puts [format "outline: core %.3f x %.3f um" $core_width $core_height]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source [file join $platform_dir openRoad make_tracks.tcl]

# --------------------------------------------------------------------
# DSP fence
# --------------------------------------------------------------------

# An even row count puts the boundary on a ground rail, so the rows on
# each side keep their own supply rail.
set strip_rows [expr {2 * int(round($strip_depth / $row_height / 2.0))}]
set strip_top  [expr {$core_ly + $strip_rows * $row_height}]

proc um_to_dbu {value} {
    return [expr {int(round($value * [[ord::get_db_block] getDefUnits]))}]
}

set region [odb::dbRegion_create $block $dsp_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [um_to_dbu $core_lx] [um_to_dbu $strip_top] \
    [um_to_dbu $core_ux] [um_to_dbu $core_uy]
set group [odb::dbGroup_create $region $dsp_region]

set dsp_count 0
foreach inst [$block getInsts] {
    if {[string match "${dsp_instance}\[./\]*" [$inst getName]]} {
        $group addInst $inst
        incr dsp_count
    }
}
puts [format "fence: %d instances, boundary at y = %.3f um" $dsp_count $strip_top]

# --------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------

proc find_macro {master path} {
    set pattern "*[string map {. ?} $path]?u_macro"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro $master at $path: [llength $found] matches"
    }
    return [lindex $found 0]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Gaps between DSP macros: a pin channel where pins face each other or
# the core edge, a halo pair elsewhere; the slack is shared out evenly.
set gaps {}
set previous MY
set used 0.0
foreach entry $dsp_macros {
    lassign $entry master path orient
    set gap [expr {($orient eq "R0" || $previous eq "MY") ? $pin_channel : 2 * $macro_halo}]
    lappend gaps $gap
    set used [expr {$used + $gap + [lindex [master_size $master] 0]}]
    set previous $orient
}
lappend gaps [expr {$previous eq "MY" ? $pin_channel : $macro_halo}]
set used  [expr {$used + [lindex $gaps end]}]
set extra [expr {($core_width - $used) / [llength $gaps]}]
if {$extra < 0} {
    error "DSP macros need [format %.1f $used] um of [format %.1f $core_width]"
}

set x $core_lx
set index 0
foreach entry $dsp_macros {
    lassign $entry master path orient
    lassign [master_size $master] width height
    set x [expr {$x + [lindex $gaps $index] + $extra}]
    set inst [find_macro $master $dsp_instance.$path]
    place_macro -macro_name [$inst getName] -orientation $orient \
        -location [list $x [expr {$core_uy - $height}]]
    set x [expr {$x + $width}]
    incr index
}

set coef_width [lindex [master_size fakeram_256x128] 1]
set coef_depth [lindex [master_size fakeram_256x128] 0]
set x [expr {$core_lx + ($core_width - 2 * $coef_width - $coef_gap) / 2.0}]
set y [expr {$strip_top - $coef_channel - $coef_depth}]
foreach entry $coef_macros {
    lassign $entry master path orient
    set inst [find_macro $master $path]
    place_macro -macro_name [$inst getName] -orientation $orient -location [list $x $y]
    set x [expr {$x + $coef_width + $coef_gap}]
}

# Soft blockages keep the pin channels mostly free of logic, because
# the placer packs them otherwise and routing overflows at the mouths.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient eq "R0"} {
        set x1 [expr {[$box xMin] - [um_to_dbu $pin_channel]}]
        set x2 [$box xMin]
    } elseif {$orient eq "MY"} {
        set x1 [$box xMax]
        set x2 [expr {[$box xMax] + [um_to_dbu $pin_channel]}]
    } else {
        continue
    }
    set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
    $blockage setSoft
}

# --------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------

tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# --------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

set strip_span "[format %.3f $core_ly]-[format %.3f $strip_top]"
set corner_span "0-[format %.3f [expr {$core_ly + 3.0}]]"
set_io_pin_constraint -pin_names $corner_clock_pin -region left:$corner_span
set_io_pin_constraint -pin_names [port_names $west_pins] -region left:$strip_span
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:$strip_span
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# --------------------------------------------------------------------
# Scan flops and grid
# --------------------------------------------------------------------

source [file join $flow_dir scan_swap.tcl]
source [file join $flow_dir pdn.tcl]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
puts [format "utilization: %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $cell_area $macro_area [expr {$core_width * $core_height}]]

write_db  [file join $results_dir 2_floorplan.odb]
write_def [file join $results_dir 2_floorplan.def]
