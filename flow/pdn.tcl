# ====================================================================
# pdn.tcl
# Power grid for the two domains
# ====================================================================

source [file join [file dirname [info script]] supplies.tcl]

# --------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------

set block [ord::get_db_block]
foreach {name type} {VDD_AO POWER VDD_DSP POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
    if {[$block findBTerm $name] eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType INOUT
        $bterm setSigType $type
    }
}

lassign [connect_supplies $dsp_region] dsp_supplied ao_supplied

# --------------------------------------------------------------------
# Domains
# --------------------------------------------------------------------

# The grid's region reaches half a row below the fence, so that the
# ground rail on the boundary belongs to one grid and is not left as
# an unrepairable channel between the two.
set fence [lindex [[$block findRegion $dsp_region] getBoundaries] 0]
set grid_region [odb::dbRegion_create $block ${dsp_region}_GRID]
set half_row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
odb::dbBox_create $grid_region [$fence xMin] [expr {[$fence yMin] - $half_row}] \
    [$fence xMax] [$fence yMax]

set_voltage_domain -name CORE -power VDD_AO -ground VSS
set_voltage_domain -name DSP -region ${dsp_region}_GRID -power VDD_DSP -ground VSS

# --------------------------------------------------------------------
# Standard-cell grids
# --------------------------------------------------------------------

foreach {grid domain} {ao_grid CORE dsp_grid DSP} {
    define_pdn_grid -name $grid -voltage_domains $domain -pins M9
    add_pdn_stripe -grid $grid -layer M1 -width 0.018 -followpins
    add_pdn_stripe -grid $grid -layer M2 -width 0.018 -followpins
    add_pdn_stripe -grid $grid -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
    add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
    add_pdn_stripe -grid $grid -layer M8 -width 1.6   -spacing 3.4   -pitch 10.0 -offset 2.0
    add_pdn_stripe -grid $grid -layer M9 -width 1.6   -spacing 3.4   -pitch 10.0 -offset 2.0
    add_pdn_connect -grid $grid -layers {M1 M2}
    add_pdn_connect -grid $grid -layers {M2 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    # Tighter default via arrays break the V6 and V8 spacing rules
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8}
    add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# --------------------------------------------------------------------
# Macro grids
# --------------------------------------------------------------------

set ao_macros {}
set dsp_macros_placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst getGroup] ne "NULL"} {
        lappend dsp_macros_placed [$inst getName]
    } else {
        lappend ao_macros [$inst getName]
    }
}

define_pdn_grid -name dsp_macro_grid -voltage_domains DSP -macro \
    -instances $dsp_macros_placed -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid dsp_macro_grid -layers {M4 M5}

# On their side the coefficient macros have upright M4 supply bars,
# which only the horizontal M6 straps cross.
define_pdn_grid -name ao_macro_grid -voltage_domains CORE -macro \
    -instances $ao_macros -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid ao_macro_grid -layers {M4 M6}

pdngen

# --------------------------------------------------------------------
# Ground across the boundary
# --------------------------------------------------------------------

# Each domain's grid stops short of the other, so the M9 ground straps
# of the strip and of the region are bridged where they line up.
set vss_net [$block findNet VSS]
set below {}
set above {}
foreach swire [$vss_net getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
            continue
        }
        if {[$box yMax] <= [$fence yMin]} {
            dict set below [$box xMin] $box
        } else {
            dict set above [$box xMin] $box
        }
    }
}
set bridge [odb::dbSWire_create $vss_net ROUTED]
set m9 [[ord::get_db_tech] findLayer M9]
set joined 0
dict for {x lower} $below {
    if {[dict exists $above $x]} {
        set upper [dict get $above $x]
        odb::dbSBox_create $bridge $m9 $x [$lower yMax] [$lower xMax] [$upper yMin] STRIPE
        incr joined
    }
}
puts "grid: $joined ground straps joined across the boundary"

# --------------------------------------------------------------------
# Layer resistance above M7
# --------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

foreach net {VDD_AO VDD_DSP VSS} {
    check_power_grid -net $net
}
