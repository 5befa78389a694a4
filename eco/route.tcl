# ====================================================================
# route.tcl
# Changed nets routed with every other net held
# ====================================================================

# A scratch session from the DEF. Every wired net that the change does
# not touch becomes special, with its shapes as special wires, so the
# router sees it as a fixed obstruction and cannot move it. Only the
# touched nets are routed, and their wiring is spliced into the patched
# layout afterwards.

source [file join flow config.tcl]
set_thread_count $thread_count

set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco1"}]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
}
read_def [file join $eco_dir eco_connected.def]
set block [ord::get_db_block]

set handle [open [file join $eco_dir eco_nets.txt]]
set touched [split [string trim [read $handle]] "\n"]
close $handle

# --------------------------------------------------------------------
# Held nets
# --------------------------------------------------------------------

set held_nets   0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [lsearch -exact $touched [$net getName]] >= 0} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via ne "NULL"} {
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] $x $y NONE
            }
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held_nets
}
puts "eco: $held_nets nets held as special wiring, $held_shapes shapes"

# --------------------------------------------------------------------
# Routing of the touched nets
# --------------------------------------------------------------------

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
global_route -verbose
set_thread_count $route_threads
detailed_route -output_drc [file join $eco_dir eco_markers.rpt] \
    -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top
set_thread_count $thread_count

set markers 0
if {[file exists [file join $eco_dir eco_markers.rpt]]} {
    set handle [open [file join $eco_dir eco_markers.rpt]]
    set markers [regexp -all {bbox = } [read $handle]]
    close $handle
} else {
    puts "ECO FAULT the router wrote no marker report"
    exit 1
}
puts "eco: $markers router markers"

set dbu [$block getDefUnits]
set unrouted 0
foreach name $touched {
    set net [$block findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
    set pins [llength [$net getITerms]]
    puts [format "eco: routed %-26s %2d pins %7.1f um" $name $pins $length]
    if {$wire eq "NULL" && $pins > 1} {
        incr unrouted
    }
}
puts "eco: $unrouted touched nets with two or more pins left unrouted"

write_def [file join $eco_dir eco_scratch.def]
if {$markers > 0 || $unrouted > 0} {
    puts "ECO FAIL: $markers markers, $unrouted unrouted nets"
    exit 1
}
