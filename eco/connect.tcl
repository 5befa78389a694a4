# ====================================================================
# connect.tcl
# Status bit 21 wired onto always-on spares
# ====================================================================

source [file join flow config.tcl]
set_thread_count $thread_count

set eco_dir    [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco1"}]
set base_db    [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : [file join $results_dir 6_final.odb]}]
set table_file [expr {[info exists ::env(ECO_TABLE)] ? $::env(ECO_TABLE) : "eco/change.tsv"}]
set net_prefix eco1_
file mkdir $eco_dir

set faults {}
proc fault {message} {
    global faults
    puts "ECO FAULT $message"
    lappend faults $message
}

# --------------------------------------------------------------------
# Base layout
# --------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
}
read_db $base_db
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# --------------------------------------------------------------------
# Change table
# --------------------------------------------------------------------

set taps    [dict create]
set spares  {}
set rewires {}
set handle [open $table_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        tap     { dict set taps [lindex $fields 1] [lrange $fields 2 3] }
        spare   { lappend spares [lrange $fields 1 end] }
        rewire  { lappend rewires [lrange $fields 1 5] }
        default { fault "table: unknown line '$line'" }
    }
}
close $handle
puts "eco: table $table_file, [dict size $taps] taps, [llength $spares] spares, [llength $rewires] rewired pins"

# Layout names keep the netlist's escapes, so they are matched without
proc find_inst {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

proc pin_net_name {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    return [[$iterm getNet] getName]
}

# --------------------------------------------------------------------
# Checks before any wiring
# --------------------------------------------------------------------

# Taps: the named pin must still be on the named net of the base
dict for {name entry} $taps {
    lassign $entry net_name identified
    regexp {^(.*)/([^/]+)$} $identified -> pattern pin
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set found [find_inst $pattern]
    if {[llength $found] != 1} {
        fault "tap $name: $identified matches [llength $found] cells"
        continue
    }
    set actual [pin_net_name [lindex $found 0] $pin]
    if {$actual ne $net_name} {
        fault "tap $name: $identified is on '$actual', not $net_name"
    }
}

# Spares: master, place, inputs on their own tie, outputs open
foreach entry $spares {
    set pins [lassign $entry name master_name x_um y_um]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fault "spare $name: not in the layout"
        continue
    }
    set actual_master [[$inst getMaster] getName]
    if {$actual_master ne $master_name} {
        fault "spare $name: master is $actual_master, not $master_name"
        continue
    }
    lassign [$inst getLocation] x y
    if {$x != round($x_um * $dbu) || $y != round($y_um * $dbu)} {
        fault [format "spare %s: at %.3f %.3f, not %s %s" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $x_um $y_um]
    }
    regexp {^(spare_[a-z]+_[0-9]+)_} $name -> cluster
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${cluster}_tie")} {
            fault "spare $name: input $pin is not on ${cluster}_tie"
        }
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            fault "spare $name: output $pin already drives [$net getName]"
        }
    }
    foreach {pin net_name} [split [join $pins " "] " ="] {
        if {[$inst findITerm $pin] eq "NULL"} {
            fault "spare $name: no pin $pin"
        }
    }
    puts [format "eco: spare %-20s %-22s at %7.3f %7.3f" $name $master_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Rewired pins: master and the net they are on now
foreach entry $rewires {
    lassign $entry name master_name pin old_net new_net
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fault "rewire $name: not in the layout"
        continue
    }
    if {[[$inst getMaster] getName] ne $master_name} {
        fault "rewire $name: master is [[$inst getMaster] getName], not $master_name"
        continue
    }
    set actual [pin_net_name $inst $pin]
    if {$actual ne $old_net} {
        fault "rewire $name/$pin: on '$actual', not $old_net"
    }
}

if {[llength $faults] > 0} {
    puts "ECO FAIL: [llength $faults] faults in the table against $base_db, nothing wired"
    exit 1
}

# --------------------------------------------------------------------
# Wiring
# --------------------------------------------------------------------

# Nets whose pins change lose their wires, and only they are routed
set new_nets [dict create]
set touched  [dict create]

proc change_net {name} {
    global taps new_nets block net_prefix touched
    if {[dict exists $taps $name]} {
        set net [$block findNet [lindex [dict get $taps $name] 0]]
    } elseif {[dict exists $new_nets $name]} {
        set net [dict get $new_nets $name]
    } else {
        set net [odb::dbNet_create $block $net_prefix$name]
        $net setSigType SIGNAL
        dict set new_nets $name $net
    }
    dict set touched [$net getName] $net
    return $net
}

foreach entry $spares {
    set pins [lassign $entry name master_name x_um y_um]
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    foreach {pin net_name} [split [join $pins " "] " ="] {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        if {$tie ne "NULL"} {
            dict set touched [$tie getName] $tie
            $tie setDoNotTouch 0
            $iterm disconnect
            $tie setDoNotTouch 1
        }
        $iterm connect [change_net $net_name]
    }
    $inst setDoNotTouch 1
}

foreach entry $rewires {
    lassign $entry name master_name pin old_net new_net
    set iterm [[$block findInst $name] findITerm $pin]
    dict set touched $old_net [$block findNet $old_net]
    $iterm disconnect
    $iterm connect [change_net $new_net]
}

set handle [open [file join $eco_dir eco_nets.txt] w]
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $handle $name
    set kind [expr {[dict exists $new_nets [string range $name [string length $net_prefix] end]] ? "new" : "base"}]
    puts [format "eco: net %-26s %-4s %2d pins" $name $kind [llength [$net getITerms]]]
}
close $handle
puts "eco: [dict size $touched] nets touched ([dict size $new_nets] new), [llength $spares] spares wired"

write_db  [file join $eco_dir eco_connected.odb]
write_def [file join $eco_dir eco_connected.def]
