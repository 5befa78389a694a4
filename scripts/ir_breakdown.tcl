# ====================================================================
# ir_breakdown.tcl
# Grid deck of one supply net for drop diagnosis
# ====================================================================

source [file join flow config.tcl]

set layout_def $::env(LAYOUT_DEF)
set power_tsv  $::env(POWER_TSV)
set feed_toml  $::env(FEED_TOML)
set net_name   $::env(NET)
set out_dir    $::env(OUT_DIR)
file mkdir $out_dir

# --------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
}
read_def $layout_def

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Sheet and cut resistances as the sign-off drop analysis takes them
# from the kit, in ohms per square and per cut
foreach {layer ohms} {
    V0 0.0    M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2
    M4 0.487  V4 11.8   M5 0.463  V5 11.8  M6 0.38   V6 8.2   M7 0.401
    V7 8.2    M8 0.401  V8 6.3    M9 0.401  V9 6.3   Pad 0.401
} {
    [$tech findLayer $layer] setResistance $ohms
}

set supply_volts 0.63
foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts
    } elseif {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}

# --------------------------------------------------------------------
# Instance power
# --------------------------------------------------------------------

# The specification's macro estimates come on top of each macro's own
# Liberty power, as sign-off counts them
set macro_estimate {
    fakeram_256x128    3.0e-3
    fakeram_256x64     2.0e-3
    fakeregfile_128x64 1.5e-3
    fakeregfile_64x64  1.5e-3
}

set by_name {}
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set missing 0
set handle [open $power_tsv]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {$total == 0} {
        continue
    }
    if {![dict exists $by_name $name]} {
        incr missing
        continue
    }
    if {[dict exists $macro_estimate $cell]} {
        set total [expr {$total + [dict get $macro_estimate $cell]}]
    }
    set_pdnsim_inst_power -inst [[dict get $by_name $name] getName] -power $total
}
close $handle
puts "power: $missing instances of the power report are not in this layout"

# --------------------------------------------------------------------
# Feed points
# --------------------------------------------------------------------

set points {}
set handle [open $feed_toml]
while {[gets $handle line] >= 0} {
    if {[string match "sources.$net_name =*" $line]} {
        foreach {all layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $line] {
            lappend points [list $layer $x $y]
        }
    }
}
close $handle
if {$points eq ""} {
    error "no feed points of $net_name in $feed_toml"
}

# The net's pins become plain wires and the bump feed points its pins
set net  [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set dbu [$block getDefUnits]
set half [expr {int(0.8 * $dbu)}]
foreach point $points {
    lassign $point layer x y
    set x [expr {int(round($x * $dbu))}]
    set y [expr {int(round($y * $dbu))}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
        [expr {$x + $half}] [expr {$y + $half}]
}
$pin setPlacementStatus FIRM

# --------------------------------------------------------------------
# Analysis and deck
# --------------------------------------------------------------------

analyze_power_grid -net $net_name -voltage_file [file join $out_dir $net_name.voltage.csv]
catch {write_pg_spice -net $net_name [file join $out_dir $net_name.sp]} message
puts "deck: $message"
