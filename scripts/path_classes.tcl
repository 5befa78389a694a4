# ====================================================================
# path_classes.tcl
# Setup paths of a layout sorted by class
# ====================================================================

source [file join flow config.tcl]
set_thread_count $thread_count

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# --------------------------------------------------------------------
# Slow corner and layout
# --------------------------------------------------------------------

foreach lib $slow_libs {
    read_liberty $lib
}
if {![info exists ::env(LAYOUT_DB)]} {
    fail "set LAYOUT_DB"
}
read_db $::env(LAYOUT_DB)
source [file join $platform_dir setRC.tcl]

# Before the tree the clocks are ideal. Afterwards they are propagated,
# and the SDC is read after the estimate, because its port delays take
# their reference from the clock arrivals.
set propagated [expr {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "propagated"}]
if {$propagated} {
    set ::clock_tree_built 1
}
estimate_parasitics -placement
read_sdc [dict get $mode_constraints func]
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------
# Classes
# --------------------------------------------------------------------

# The first pattern pair that matches the start or the end point names
# the class. The coefficient read runs out of the mode matrix into an
# always-on macro and back, so it is taken before the DSP classes.
set classes {
    ports              {start {^[A-Za-z_]+(\[\d+\])?$}         end {^[A-Za-z_]+(\[\d+\])?$}}
    "coefficient read" {start {^u_coef\.u_set\d\.u_macro/}      end {^u_coef\.u_set\d\.u_macro/}}
    "FFT macro out"    {start {^u_dsp\.u_(fwd|inv)\..*u_macro/} end {}}
    "buffer macro out" {start {^u_dsp\..*u_macro/}              end {}}
    "into macros"      {start {}                                end {u_macro/}}
    "clock enables"    {start {}                                end {/ENA$}}
    "twiddle products" {start {}                                end {^u_dsp\.u_(fwd|inv)\.u_twiddle}}
    "FFT stages"       {start {}                                end {^u_dsp\.u_(fwd|inv)\.}}
    "mode matrix"      {start {}                                end {^u_dsp\.u_mm\.}}
    "output FIFO"      {start {^u_fifo\.}                       end {^u_fifo\.}}
    other              {start {.}                               end {.}}
}

proc path_class {from to} {
    foreach {name patterns} $::classes {
        set start [dict get $patterns start]
        set end   [dict get $patterns end]
        if {($start ne "" && [regexp $start $from]) || ($end ne "" && [regexp $end $to])} {
            return $name
        }
    }
    return other
}

# --------------------------------------------------------------------
# Worst path of each end point
# --------------------------------------------------------------------

set window [expr {[info exists ::env(CLASS_WINDOW)] ? $::env(CLASS_WINDOW) : 40.0}]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $window -sort_by_slack]
if {[llength $ends] == 0} {
    puts "no end point within $window ps of failing"
}

set stats {}
foreach name [dict keys $classes] {
    dict set stats $name [dict create failing 0 near 0 worst "" from "" to "" path ""]
}
foreach path_end $ends {
    set slack [get_property $path_end slack]
    set from  [get_full_name [get_property $path_end startpoint]]
    set to    [get_full_name [get_property $path_end endpoint]]
    set name  [path_class $from $to]
    set entry [dict get $stats $name]
    dict incr entry near
    if {$slack < 0} {
        dict incr entry failing
    }
    if {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} {
        dict set entry worst $slack
        dict set entry from $from
        dict set entry to $to
        dict set entry path $path_end
    }
    dict set stats $name $entry
}

# --------------------------------------------------------------------
# Report
# --------------------------------------------------------------------

puts [format "classes: %s, %s clocks, ends within %.0f ps of failing" $level \
    [expr {$propagated ? "propagated" : "ideal"}] $window]
puts [format "%-18s %8s %8s %10s  %s" class failing near "worst ps" "worst path"]
foreach name [dict keys $classes] {
    set entry [dict get $stats $name]
    if {[dict get $entry worst] eq ""} {
        puts [format "%-18s %8d %8d %10s" $name 0 0 --]
        continue
    }
    puts [format "%-18s %8d %8d %10.1f  %s -> %s" $name [dict get $entry failing] [dict get $entry near] \
        [dict get $entry worst] [dict get $entry from] [dict get $entry to]]
}
puts [format "wns: %.1f ps (func, SS)" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts [format "tns: %.1f ps (func, SS)" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]

foreach name [dict keys $classes] {
    set entry [dict get $stats $name]
    if {[dict get $entry worst] ne ""} {
        puts "\n==== worst path: $name"
        report_checks -from [get_property [dict get $entry path] startpoint] \
            -to [get_property [dict get $entry path] endpoint] -fields {fanout capacitance slew} -digits 1
    }
}
