.. ====================================================================
.. dr9_trial_route.rst
.. Trial route of the rotated coefficient macros
.. ====================================================================

==========================================
Trial Route of the Coefficient Macros
==========================================

1. Run
======

The trial floorplan places both coefficient macros (fakeram_256x128)
on their side (R270) along the top of the always-on strip, pins facing
north to the region boundary. The logic was placed globally and in
detail on the floorplan database, and then routed globally and in
detail (``flow/trial_route.tcl``). The netlist was a stand-in with the
planned hierarchy and all eleven macros, because the full netlist was
not yet synthesized. Its outline came out at 199.26 by 133.11 um of
core, against about 218 by 145 um planned.

2. Result
=========

The detailed router stopped before routing, because it found no access
point on any signal pin of either macro. The router's report reads:

.. code-block:: text

   [WARNING MPL-0036] Orientation R270 specified for macro u_coef.u_set0.u_macro
   is a right angle rotation. Snapping is not possible.
   [ERROR DRT-0073] No access point for u_coef.u_set1.u_macro/rd_out[0]
   (fakeram_256x128). 534 pins have none (... addr_in[0] E: 2 ...).
   534 pins of blocks lie on no track of their layer (place_macro puts them
   on tracks), or fixed metal shuts them in.

The table gives the figures of the run.

.. table:: Trial route figures

   ==============================================  =============
   Figure                                          Value
   ==============================================  =============
   Pins without an access point at u_coef          534 of 534
   Router markers at u_coef pins                   not reached
   Run time, placement to the router's stop        17 s
   ==============================================  =============

3. Diagnosis and next step
==========================

In R270 the macros' M4 pins turn upright and no longer lie on the
horizontal M4 tracks, and the placer cannot snap a right-angle
rotation to the track grid. Pin access therefore fails as the design
review feared. The plan's fallback (both macros upright, MY, in an
always-on column at the west end, with the DSP region east of it) has
not yet been laid out or routed, so the floorplan scripts still hold
the rotated placement. Whether an offset of the rotated macros onto
the M4 pitch restores access was not tried.
