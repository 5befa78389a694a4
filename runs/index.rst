.. ====================================================================
.. index.rst
.. Table of flow runs
.. ====================================================================

============
Flow Runs
============

Every run of the flow that decided something is listed below, with the
stage that it reached. Slack is at the slow corner (SS) in func mode,
from the layout tool's own timer with estimated parasitics, so it is an
estimate until sign-off extracts the routed layout; the macros' views
are typical only, so every figure that rests on them is an estimate
too. Area is the standard-cell area without macros.

.. table:: Runs

   ====  =======  ==================  =========  ========  ========  =========  =====  ==========  ===================================
   Run   Commit   Stage reached       WNS (ps)   TNS (ps)  Hold (ps) Overflow   DRC    Area (um2)  Record
   ====  =======  ==================  =========  ========  ========  =========  =====  ==========  ===================================
   1     5d3802c  synthesis           -128       -66,837   --        --         --     13,934      synth_size.rst (no clock gates)
   2     6477b09  synthesis           -134       -623,503  --        --         --     10,920      synth_size.rst (clock gates)
   3     dbec1f6  trial route         --         --        --        --         fail   --          dr9_trial_route.rst (rotated)
   4     fb1ea20  placement           +36.2      0         --        0          --     15,360      place_first.rst (run 1 netlist)
   5     fb1ea20  trial route         --         --        --        0          0      --          dr9_trial_route.rst (upright)
   6     ffdc467  placement           +29.6      0         --        0          --     12,640      place_first.rst
   ====  =======  ==================  =========  ========  ========  =========  =====  ==========  ===================================

Synthesis slack is the synthesis tool's estimate with ideal clocks and
wires by fan-out, before any repair. The DRC column of a trial route is
the router's marker count; "fail" means the router found no access to
the macros' pins and did not route.
