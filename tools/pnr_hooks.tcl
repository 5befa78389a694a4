# ====================================================================
# pnr_hooks.tcl
# Layout tool forms of flow steps
# ====================================================================

# --------------------------------------------------------------------
# Hold repair on the routed layout
# --------------------------------------------------------------------

# The tool also pads ends that meet the margin narrowly. On the routed
# layout of release 2.0 that took 1,054 cells at a 9 ps margin where no
# end missed it, so only the ends that miss are repaired.
proc repair_hold_missed {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
