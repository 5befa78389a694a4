# ====================================================================
# synth.tcl
# gatesyn script for the demb block
# ====================================================================

# Run from the project root: gatesyn tools/synth.tcl [result folder],
# with LEVEL naming the level's settings (demb by default)
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "demb"}]
source flow/levels/$level.tcl
set result_dir [expr {[llength $argv] ? [lindex $argv 0] : "build/$level"}]
file mkdir $result_dir

set_thread_count 4

# --------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------

# SS corner, in the level's flavours
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $synthesis_flavours {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
    }
}

# The macro views come last, because the first file sets the units.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# Every flop must have a scan twin for the swap after the floorplan,
# which leaves DFFHQNx1 to x3 (SDFHx1 to x3) and the asynchronous flop
# of the reset synchronizers. The fractional drives are barred as in
# the kit's own flow.
set_dont_use {DFFHQx4_* DFFLQ* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------

read_rtl -top demb [lsort [glob rtl/*.v]]

# Units keep their borders, so that every cell name begins with its
# instance path (u_dsp.u_fwd. and so on) and the layout can fence u_dsp.
set_keep_hierarchy {demb_dsp demb_segmenter demb_fft demb_separator demb_mode_matrix
    demb_repacker demb_output_stage demb_packet_decoder demb_record_tracker
    demb_coef_store demb_bypass demb_out_fifo demb_power_seq}

# Registers pair with the RTL by name and hold the true value, so that
# the register-level checks and equivalence follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_eng_n rst_wfm_n}

# --------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------

set sdc [dict get $mode_constraints func]
read_sdc -read_dir /opt/signoff $sdc

# Clamps and clock gates stay as instantiated, also where their enable
# is constant in one mode.
set_dont_touch [get_cells -hierarchical *u_and]
set_dont_touch [get_cells -hierarchical *u_icg]

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

# Enables of four bits or more become clock gates, so that storage and
# delay lines need no hold multiplexers. One gate takes up to a 32-bit
# word. Left to drive alone, the gates stopped at six flops each, and
# their 2,942 clock inputs loaded the tree more than the flops did.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -max_bits 32

synthesize -stages $result_dir/1_synth_stages

write_netlist -flat -paths $result_dir/1_synth.v
file copy -force $sdc $result_dir/1_synth.sdc
file copy -force constraints/demb_func.sdc $result_dir/demb_func.sdc
file copy -force constraints/demb_common.tcl $result_dir/demb_common.tcl

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

report_results > $result_dir/1_synth_results.txt
report_estimate > $result_dir/1_synth_estimate.txt
report_checks -path_count 4 > $result_dir/1_synth_paths.txt
report_cell_usage -flat > $result_dir/1_synth_cells.txt

# Cells by unit, from the instance path, and the share of each Vt
set units {}
set flavours {R 0 L 0 SL 0}
foreach cell [get_cells -hierarchical *] {
    set path [split [get_full_name $cell] ./]
    set unit [lindex $path 0]
    if {$unit eq "u_dsp" && [llength $path] > 2} {
        set unit u_dsp.[lindex $path 1]
    }
    if {[llength $path] == 1} {
        set unit top
    }
    dict incr units $unit
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
        dict incr flavours $flavour
    }
}

set report [open $result_dir/1_synth_units.txt w]
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-24s %8d" $unit [dict get $units $unit]]
}
puts $report [format "%-24s %8d" total [llength [get_cells -hierarchical *]]]
foreach {flavour count} $flavours {
    puts $report [format "%-24s %8d" "${flavour}VT cells" $count]
}
close $report
