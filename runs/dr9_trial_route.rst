.. ====================================================================
.. dr9_trial_route.rst
.. Trial route of the coefficient macros
.. ====================================================================

==========================================
Trial Route of the Coefficient Macros
==========================================

1. Purpose
==========

The two coefficient macros (fakeram_256x128, ``u_coef.u_set0`` and
``u_coef.u_set1``) carry 267 signal pins each on M4, all on one edge.
Review item DR-9 asked for their nets to be routed globally and in
detail on a trial floorplan before anything depends on the strip. The
trial (``make trial-route``) keeps only the nets that touch these
macros, routes them on M2 to M7 over the placed design and counts the
router's markers.

2. Rotated macros
=================

The first floorplan laid both macros on their side (R270) along the
top of the always-on strip, pins facing north. The run used a stand-in
netlist with all eleven macros, on a core of 199.26 by 133.11 um. The
router stopped before routing, as the review had feared:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_coef.u_set1.u_macro/rd_out[0].

Turned by a right angle, the M4 pins stand across the horizontal M4
tracks, and the macro cannot be snapped to the track grid. No pin of
either macro had an access point.

3. Upright macros
=================

The floorplan fallback of the Cacique-DEMB Architecture Plan (section
7) was taken. Both macros stand upright in orientation MY, pins facing east, in a
column at the west end of the always-on region. The column runs the
full height of the core, and the DSP region is the rectangle east of
it and north of the strip. Stacked, the two macros need 168 um of
height against a core of 166.05 um, so they stand side by side against
the north edge, each followed by a 9 um pin channel. The run used the
synthesized netlist after placement.

Every pin had an access point, and all 427 nets were routed. The first
upright run left two markers, both on the ground rail of the region
boundary at (55.08, 42.66) um, where the column meets the strip:

.. code-block:: text

   violation type: Lef58EolKeepOut
       srcs: net:VSS
       bbox = (55.0800, 42.6510) - (55.0980, 42.6510) on Layer M2

The grids of the two domains ended that rail 18 nm apart. The grid
script now closes the gap on M1 and M2, and the run after it ended
clean:

.. code-block:: text

   [INFO GRT-0014] Routed nets: 427
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   Total wire length = 16434 um.
   Total number of vias = 3218.

4. Results
==========

The table compares the attempts.

.. table:: Trial route results

   =====================================  ===============  ===============  ===============
   Figure                                 R270             MY, first run    MY, rail closed
   =====================================  ===============  ===============  ===============
   Netlist                                stand-in         synthesized      synthesized
   Pins without an access point           534 of 534       0                0
   Nets routed                            none             427 of 427       427 of 427
   Router markers                         not reached      2 (VSS rail)     0
   Detailed-route wire length             none             16,434 um        16,434 um
   Run time, read to end                  17 s             2 s              2 s
   =====================================  ===============  ===============  ===============

5. Limits of the trial
======================

Only the macros' nets were routed, so the run shows pin access and the
channels' capacity for these nets alone, not the congestion that the
rest of the design adds there. Global routing of the whole placed
design reports no overflow, but the design has not yet been routed in
detail.
