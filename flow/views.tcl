# ====================================================================
# views.tcl
# Hand-off views of the routed block
# ====================================================================

set flow_dir [file dirname [info script]]
source [file join $flow_dir config.tcl]
set_thread_count $thread_count

set corner    $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set sdc_dir   $::env(VIEWS_SDC_DIR)
set mode      [expr {[info exists ::env(VIEWS_MODE)] ? $::env(VIEWS_MODE) : ""}]

# Files and libraries take the level's name, the cell the top module's
set prefix    $level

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
foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db [file join $results_dir 6_final.odb]

# --------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------

set ::clock_tree_built 1
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]

# --------------------------------------------------------------------
# Mode constraints
# --------------------------------------------------------------------

# A mode session reads the mode's own SDC, with its driving cells, and
# writes it back with every clock propagated and every reference pin
# of the port delays resolved on this layout.
if {$mode ne ""} {
    read_sdc [dict get $mode_constraints $mode]
    set_propagated_clock [all_clocks]
    puts [format "wns: %.1f ps (%s, %s, extracted)" [expr {1e12 * [sta::worst_slack_cmd max]}] $mode $corner]
    write_sdc -map_hpins -digits 3 [file join $views_dir ${prefix}_${mode}.sdc]
    puts "views: ${prefix}_${mode}.sdc at the $corner corner"
    exit 0
}

# --------------------------------------------------------------------
# Timing model
# --------------------------------------------------------------------

# The model is written from a copy of the functional SDC without the
# set_driving_cell lines, because the clock port's driver would be
# counted into every arc.
read_sdc [file join $sdc_dir [file tail [dict get $mode_constraints func]]]
set_propagated_clock [all_clocks]
puts [format "wns: %.1f ps (func, %s, extracted)" [expr {1e12 * [sta::worst_slack_cmd max]}] $corner]
puts [format "hold: %.1f ps (func, %s, extracted)" [expr {1e12 * [sta::worst_slack_cmd min]}] $corner]

write_spef [file join $views_dir ${prefix}_${corner}.spef]

set model [file join $views_dir ${prefix}_${corner}.lib]
write_timing_model -library_name ${prefix}_${corner} -cell_name $top_module $model

# The macros have a typical view only, so every figure of the model
# that passes a macro is an estimate at the slow and fast corners.
set caveat "Estimate. The SRAM and register-file macros have typical Liberty views only, which were used at every corner with a 10 percent derate."
set handle [open $model]
set text [read $handle]
close $handle
if {![regsub {comment : "[^"]*";} $text "comment : \"$caveat\";" text]} {
    error "views: no library comment in $model"
}
set handle [open $model w]
puts $handle "/* $top_module timing model, $corner corner, functional mode */"
puts $handle "/* $caveat */"
puts -nonewline $handle $text
close $handle
puts "views: ${prefix}_${corner}.lib and ${prefix}_${corner}.spef"

if {$corner ne "slow"} {
    exit 0
}

# --------------------------------------------------------------------
# Abstract
# --------------------------------------------------------------------

# The supply pins are the M9 straps of each net under the 16 um pad of
# its bumps, clipped to the pad. The layout's own supply pins cover
# every strap, and are replaced here only in this session's copy.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m9    [[ord::get_db_tech] findLayer M9]
set pad_half [expr {round(8.0 * $dbu)}]

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

set handle [open $::env(VIEWS_BUMPS)]
gets $handle
set bump_count 0
while {[gets $handle line] >= 0} {
    lassign [split $line ,] name net_name x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $m9} {
                continue
            }
            set centre [expr {([$wire xMin] + [$wire xMax]) / 2}]
            if {abs($centre - $x) > $pad_half || [$wire yMin] > $y || [$wire yMax] < $y} {
                continue
            }
            odb::dbBox_create $bpin $m9 \
                [expr {max([$wire xMin], $x - $pad_half)}] [expr {max([$wire yMin], $y - $pad_half)}] \
                [expr {min([$wire xMax], $x + $pad_half)}] [expr {min([$wire yMax], $y + $pad_half)}]
            incr straps
        }
    }
    $bpin setPlacementStatus FIRM
    if {$straps == 0} {
        error "views: bump $name has no M9 strap of $net_name under its pad"
    }
    puts "bump: $name $net_name $straps straps"
    incr bump_count
}
close $handle

write_abstract_lef -bloat_occupied_layers [file join $views_dir ${prefix}.lef]
puts "views: ${prefix}.lef with $bump_count bump pins"
