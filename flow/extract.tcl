# ====================================================================
# extract.tcl
# Parasitics of the routed layout for hold repair
# ====================================================================

set flow_dir [file dirname [info script]]
source [file join $flow_dir config.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef [file join $platform_dir lef $master.lef]
}
read_db [file join $results_dir 5_eco.odb]

# Extraction drops the router's patches from the database in memory,
# so this session writes the parasitics and never the layout.
set report_dir [file join $results_dir 5_hold]
file mkdir $report_dir
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $report_dir 5_eco.spef]
puts "extract: parasitics of 5_eco.odb written"
