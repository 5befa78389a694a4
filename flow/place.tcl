# ====================================================================
# place.tcl
# Placement, scan stitching and slow-corner repair
# ====================================================================

set flow_dir [file dirname [info script]]
source [file join $flow_dir config.tcl]
source [file join $flow_dir supplies.tcl]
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
read_db [file join $results_dir 2_floorplan.odb]
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/demb_func.sdc"}]
source [file join $platform_dir setRC.tcl]

# Repair keeps to RVT and LVT, since SLVT is held back for the clock tree
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# --------------------------------------------------------------------
# Global placement and scan chains
# --------------------------------------------------------------------

global_placement -timing_driven -density $place_density
source [file join $flow_dir scan_stitch.tcl]

# --------------------------------------------------------------------
# Ports and design rules
# --------------------------------------------------------------------

buffer_ports
estimate_parasitics -placement
repair_design
adopt_dsp_buffers $dsp_region
detailed_placement

# --------------------------------------------------------------------
# Timing repair at the slow corner
# --------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
adopt_dsp_buffers $dsp_region
detailed_placement
check_placement
connect_supplies $dsp_region

# --------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end

global_route -allow_congestion -congestion_report_file [file join $results_dir 3_place_congestion.rpt]

write_db      [file join $results_dir 3_place.odb]
write_def     [file join $results_dir 3_place.def]
write_verilog [file join $results_dir 3_place.v]
