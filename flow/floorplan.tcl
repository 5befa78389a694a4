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
set sdc     [expr {[info exists ::env(SDC)] ? $::env(SDC) : [dict get $mode_constraints func]}]
read_verilog $netlist
link_design $top_module
read_sdc $sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------------
# Cell and macro area
# --------------------------------------------------------------------

proc master_area {master} {
    set dbu [[ord::get_db_block] getDefUnits]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set scan_area [master_area [[ord::get_db] findMaster $scan_master]]
set cell_area   {ao 0.0 dsp 0.0}
set macro_area  {ao 0.0 dsp 0.0}
set scan_growth 0.0
set flop_count  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [master_area $master]
    set domain [expr {[string match "${dsp_instance}\[./\]*" [$inst getName]] ? "dsp" : "ao"}]
    if {[$master isBlock]} {
        dict set macro_area $domain [expr {[dict get $macro_area $domain] + $area}]
        continue
    }
    if {[lsearch -exact $plain_flop_masters [$master getName]] >= 0
        && ![string match $sync_flop_pattern [$inst getName]]} {
        set area [expr {$area + $scan_area - [master_area $master]}]
        set scan_growth [expr {$scan_growth + $scan_area - [master_area $master]}]
        incr flop_count
    }
    dict set cell_area $domain [expr {[dict get $cell_area $domain] + $area}]
}
set total_cells  [expr {[dict get $cell_area ao] + [dict get $cell_area dsp]}]
set total_macros [expr {[dict get $macro_area ao] + [dict get $macro_area dsp]}]

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set row_height  [expr {double([$site getHeight]) / $dbu}]
set site_width  [expr {double([$site getWidth]) / $dbu}]

# The outline is the one fixed at RTL freeze from 54% utilization of
# the frozen netlist. It is set as numbers, so a later netlist cannot
# move it.
set core_width  $frozen_core_width
set core_height $frozen_core_height

puts [format "outline: cells %.1f um2 after scan (%.1f um2 for %d flops), macros %.1f um2" \
    $total_cells $scan_growth $flop_count $total_macros]
puts [format "outline: always-on cells %.1f um2, DSP cells %.1f um2" \
    [dict get $cell_area ao] [dict get $cell_area dsp]]
puts [format "outline: core %.3f x %.3f um, utilization %.1f%% of it" $core_width $core_height \
    [expr {100 * ($total_cells + $total_macros) / ($core_width * $core_height)}]]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source [file join $platform_dir openRoad make_tracks.tcl]

# --------------------------------------------------------------------
# Always-on strip and column
# --------------------------------------------------------------------

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# The column is at least as wide as the coefficient macros side by
# side, each with its pin channel to the east. The strip takes the
# always-on area that such a column leaves, but never less than one
# bump row. An even row count puts the boundary on a ground rail.
lassign [master_size [lindex $coef_macros 0 0]] coef_width coef_height
set ao_target    [expr {([dict get $cell_area ao] + [dict get $macro_area ao]) / $ao_density}]
set column_width [expr {[llength $coef_macros] * ($coef_width + $pin_channel) + $macro_halo}]
set strip_depth  [expr {($ao_target - $column_width * $core_height) / ($core_width - $column_width)}]
set strip_depth  [expr {max($strip_depth, $bump_pitch)}]
set strip_rows   [expr {2 * int(ceil($strip_depth / $row_height / 2.0))}]
set strip_depth  [expr {$strip_rows * $row_height}]
set strip_top    [expr {$core_ly + $strip_depth}]

set column_width [expr {max($column_width,
    ($ao_target - $core_width * $strip_depth) / ($core_height - $strip_depth))}]
set column_width [expr {ceil($column_width / $site_width) * $site_width}]
set column_right [expr {$core_lx + $column_width}]

set ao_area  [expr {$core_width * $strip_depth + $column_width * ($core_height - $strip_depth)}]
set dsp_area [expr {$core_width * $core_height - $ao_area}]
puts [format "fence: strip %.3f um deep (%d rows), column %.3f um wide" \
    $strip_depth $strip_rows $column_width]
puts [format "fence: always-on density %.1f%%, DSP density %.1f%%" \
    [expr {100 * ([dict get $cell_area ao] + [dict get $macro_area ao]) / $ao_area}] \
    [expr {100 * ([dict get $cell_area dsp] + [dict get $macro_area dsp]) / $dsp_area}]]

# --------------------------------------------------------------------
# DSP fence
# --------------------------------------------------------------------

proc um_to_dbu {value} {
    return [expr {int(round($value * [[ord::get_db_block] getDefUnits]))}]
}

set region [odb::dbRegion_create $block $dsp_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [um_to_dbu $column_right] [um_to_dbu $strip_top] \
    [um_to_dbu $core_ux] [um_to_dbu $core_uy]
set group [odb::dbGroup_create $region $dsp_region]

set dsp_count 0
foreach inst [$block getInsts] {
    if {[string match "${dsp_instance}\[./\]*" [$inst getName]]} {
        $group addInst $inst
        incr dsp_count
    }
}
puts [format "fence: %d instances, boundary at x = %.3f um and y = %.3f um" \
    $dsp_count $column_right $strip_top]

# Rows above the strip are cut at the upright boundary, with a gap, so
# that no rail joins VDD_AO and VDD_DSP and each grid owns its rows.
set column_end [um_to_dbu [expr {$column_right - $boundary_gap}]]
set fence_left [um_to_dbu $column_right]
set core_right [um_to_dbu $core_ux]
foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y < [um_to_dbu $strip_top]} {
        continue
    }
    set row_name   [$row getName]
    set row_site   [$row getSite]
    set row_orient [$row getOrient]
    set spacing    [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${row_name}_column $row_site $row_x $row_y $row_orient HORIZONTAL \
        [expr {($column_end - $row_x) / $spacing}] $spacing
    odb::dbRow_create $block ${row_name}_region $row_site $fence_left $row_y $row_orient HORIZONTAL \
        [expr {($core_right - $fence_left) / $spacing}] $spacing
}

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

# Signal pin column of a macro master, in dbu from the left edge of
# the placed macro, and the centre of its lowest pin above the bottom
proc pin_column {master_name orient} {
    set master [[ord::get_db] findMaster $master_name]
    set low  [$master getWidth]
    set high 0
    set bottom_pin ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set low  [expr {min($low, [$box xMin])}]
                set high [expr {max($high, [$box xMax])}]
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$bottom_pin eq "" || $centre < $bottom_pin} {
                    set bottom_pin $centre
                }
            }
        }
    }
    if {$orient eq "MY"} {
        lassign [list [expr {[$master getWidth] - $high}] [expr {[$master getWidth] - $low}]] low high
    }
    return [list $low $high $bottom_pin]
}

proc track_grid {layer_name axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

proc positive_modulo {value modulus} {
    return [expr {(($value % $modulus) + $modulus) % $modulus}]
}

# Each pin column is centred between two M5 tracks and kept clear of
# the M5 strap pairs and the macro grid's vias under them. The
# fakeregfiles leave M4 open just inside their pin edge, so a track
# over a pin lets the router drop a via there whose M4 patch reaches
# the supply pins, and the layout then cannot be routed clean.
proc routable_x {x master_name orient direction} {
    global core_lx pin_clearance supply_straps
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [pin_column $master_name $orient] pin_low pin_high
    lassign [track_grid M5 x] track_origin track_pitch
    foreach {layer axis width spacing pitch offset} $supply_straps {
        if {$layer eq "M5"} {
            break
        }
    }
    set pair_start [um_to_dbu [expr {$core_lx + $offset - $width / 2.0}]]
    set pair_width [um_to_dbu [expr {2 * $width + $spacing}]]
    set pitch      [um_to_dbu $pitch]
    set clearance  [um_to_dbu $pin_clearance]

    set x [um_to_dbu $x]
    set centre_twice [expr {2 * $x + $pin_low + $pin_high}]
    set off_centre [positive_modulo [expr {$centre_twice - 2 * $track_origin - $track_pitch}] [expr {2 * $track_pitch}]]
    set x [expr {$x - $off_centre / 2}]
    if {$off_centre > $track_pitch && $direction eq "nearest"} {
        set x [expr {$x + $track_pitch}]
    } elseif {$off_centre > 0 && $direction eq "east"} {
        set x [expr {$x + $track_pitch}]
    }

    set steps [expr {$pitch / $track_pitch + 2}]
    for {set i 0} {$i <= 2 * $steps} {incr i} {
        if {$direction eq "east"} {
            set shift [expr {$i * $track_pitch}]
        } else {
            set shift [expr {($i % 2 ? 1 : -1) * (($i + 1) / 2) * $track_pitch}]
        }
        set phase [positive_modulo [expr {$x + $shift + $pin_low - $pair_start}] $pitch]
        if {$phase >= $pair_width + $clearance
            && $phase + $pin_high - $pin_low <= $pitch - $clearance} {
            return [expr {double($x + $shift) / $dbu}]
        }
    }
    error "no routable position for $master_name near [expr {double($x) / $dbu}] um"
}

# Pins are on M4, so the bottom is lowered until they lie on its tracks
proc routable_y {y master_name orient} {
    set dbu [[ord::get_db_block] getDefUnits]
    set bottom_pin [lindex [pin_column $master_name $orient] 2]
    lassign [track_grid M4 y] track_origin track_pitch
    set y [um_to_dbu $y]
    set y [expr {$y - [positive_modulo [expr {$y + $bottom_pin - $track_origin}] $track_pitch]}]
    return [expr {double($y) / $dbu}]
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
set extra [expr {($core_ux - $column_right - $used) / [llength $gaps]}]
if {$extra < 0} {
    error "DSP macros need [format %.1f $used] um of [format %.1f [expr {$core_ux - $column_right}]]"
}

set x $column_right
set index 0
set east_end $column_right
foreach entry $dsp_macros {
    lassign $entry master path orient
    lassign [master_size $master] width height
    set x [expr {$x + [lindex $gaps $index] + $extra}]
    set macro_x [routable_x $x $master $orient nearest]
    if {$macro_x < $east_end + $macro_halo} {
        error "macro $path at x = $macro_x um overlaps the halo of its western neighbour"
    }
    set inst [find_macro $master $dsp_instance.$path]
    place_macro -macro_name [$inst getName] -orientation $orient \
        -location [list $macro_x [routable_y [expr {$core_uy - $height}] $master $orient]]
    set x [expr {$x + $width}]
    set east_end [expr {$macro_x + $width}]
    incr index
}
if {$east_end > $core_ux} {
    error "DSP macros end at x = $east_end um, east of the core"
}

# Coefficient macros side by side against the north edge, since two
# of them stacked are taller than the core. The rows below them and
# the strip hold the coefficient logic, the decoder and the input pins.
set x $core_lx
set direction east
set coef_bottom [expr {$core_uy - $coef_height}]
foreach entry $coef_macros {
    lassign $entry master path orient
    set macro_x [routable_x $x $master $orient $direction]
    set macro_y [routable_y $coef_bottom $master $orient]
    set inst [find_macro $master $path]
    place_macro -macro_name [$inst getName] -orientation $orient -location [list $macro_x $macro_y]
    set x [expr {$macro_x + $coef_width + $pin_channel}]
    set direction nearest
}
if {$x > $column_right} {
    error "coefficient pin channel ends [format %.3f [expr {$x - $column_right}]] um into the region"
}
if {$coef_bottom < $strip_top} {
    error "coefficient macros reach [format %.1f [expr {$strip_top - $coef_bottom}]] um into the strip"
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

# Every signal pin keeps the shape that release 1.3 gave it, so a top
# level takes this block in place of the released one without change.
# The pin placer ordered bus bits by the netlist of its day and would
# move them with any new netlist.
set placed_pins 0
set handle [open $pin_file]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line name layer direction x1 y1 x2 y2
    if {[llength [get_ports -quiet $name]] != 1} {
        error "pins: $name of $pin_file is not a port of the design"
    }
    place_pin -pin_name $name -layer $layer -placed_status \
        -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    incr placed_pins
}
close $handle
set signal_ports [llength [get_ports *]]
puts "pins: $placed_pins of $signal_ports ports placed from $pin_file"
if {$placed_pins != $signal_ports} {
    error "pins: [expr {$signal_ports - $placed_pins}] ports have no released pin"
}

# --------------------------------------------------------------------
# Scan flops and grid
# --------------------------------------------------------------------

source [file join $flow_dir scan_swap.tcl]
source [file join $flow_dir pdn.tcl]

# --------------------------------------------------------------------
# Macro pin access
# --------------------------------------------------------------------

set supply_boxes {}
foreach name {VDD_AO VDD_DSP VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend supply_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

lassign [track_grid M5 x] column_track_origin column_track_pitch
lassign [track_grid M4 y] pin_track_origin pin_track_pitch
set macro_count 0
set nearest_strap 1e9
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    incr macro_count
    set box [$inst getBBox]
    lassign [pin_column [$master getName] [$inst getOrient]] pin_low pin_high bottom_pin
    set low  [expr {[$box xMin] + $pin_low}]
    set high [expr {[$box xMin] + $pin_high}]
    set next_track [expr {$column_track_origin
        + (($low - $column_track_origin + $column_track_pitch - 1) / $column_track_pitch) * $column_track_pitch}]
    if {$next_track <= $high} {
        error "[$inst getName]: an M5 track at x = [expr {$next_track / double($dbu)}] um crosses its pins"
    }
    if {[positive_modulo [expr {[$box yMin] + $bottom_pin - $pin_track_origin}] $pin_track_pitch] != 0} {
        error "[$inst getName]: pins off the M4 tracks"
    }
    foreach strap $supply_boxes {
        lassign $strap x1 y1 x2 y2
        if {$y2 <= [$box yMin] || $y1 >= [$box yMax]} {
            continue
        }
        set distance [expr {max($x1 - $high, $low - $x2) / double($dbu)}]
        set nearest_strap [expr {min($nearest_strap, $distance)}]
        if {$distance < $pin_clearance - 0.0005} {
            error "[$inst getName]: M5 strap [format %.3f $distance] um from its pins"
        }
    }
}
puts [format "grid: %d macro pin columns between M5 tracks, on M4 tracks and %.3f um or more from M5 straps" \
    $macro_count $nearest_strap]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
puts [format "utilization: %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100.0 * ($cell_area + $total_macros) / ($core_width * $core_height)}] \
    $cell_area $total_macros [expr {$core_width * $core_height}]]

write_db  [file join $results_dir 2_floorplan.odb]
write_def [file join $results_dir 2_floorplan.def]
