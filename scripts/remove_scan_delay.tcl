# ====================================================================
# remove_scan_delay.tcl
# Layout copy without the scan input delay cells
# ====================================================================

source [file join flow config.tcl]
source [file join flow supplies.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
}
read_db $::env(LAYOUT_ODB)

# --------------------------------------------------------------------
# Delay cells out, loads onto the port buffers
# --------------------------------------------------------------------

# The loads of each delay cell move onto the net that drives it. Their
# own wire goes with the cell, so the copy times the loads as pins on
# the short net behind the port buffer.
set block [ord::get_db_block]
set last_first {}
foreach {cell input_net} [port_delay_cells] {
    set last_first [linsert $last_first 0 [list $cell $input_net]]
}
set removed 0
foreach entry $last_first {
    lassign $entry cell input_net
    $cell setDoNotTouch 0
    $input_net setDoNotTouch 0
    set output_net [[$cell findITerm Y] getNet]
    $output_net setDoNotTouch 0
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $cell} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output_net
    incr removed
}
puts "scan delay: $removed delay cells removed"
if {$removed == 0} {
    error "scan delay: no delay cell behind any port buffer"
}

write_db $::env(NEGATIVE_ODB)
