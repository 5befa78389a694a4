.. ====================================================================
.. hold_repair_2_0.rst
.. Hold repair on extracted parasitics, release 2.0
.. ====================================================================

================================
Release 2.0 Hold Repair
================================

1. Starting point
=================

Release 1.3 repaired hold only on estimated parasitics, after the tree
and again at global route, with a 15 ps margin, and shipped 2,898 hold
buffers. The 2.0 sources, built unchanged to GDS, leave 2,207 hold
buffers (1,652 BUFx2 and 555 BUFx4, 177.1 um2). Sign-off's slack and
power checks on that layout read the figures below.

::

   figures: power_mw=103.88 period_ns=0.888 setup_slack_ns=0.017059 hold_slack_ns=0.00899

Hold is met with room, but setup misses the 20 ps goal of this release
in bypass mode at SS (+17.1 ps, where func reads +29.5 ps). That path runs
from ``pwr_req`` through two hold buffers (``hold7513``, ``hold7514``,
82 ps together) to ``u_seq.reset_register``. The hold repair put them
there for func mode, and bypass, whose port budgets count from a later
mean arrival, has 25 ps less setup slack on it.

The hold-buffer analysis (``scripts/hold_buffers.tcl`` on sign-off's
FF parasitics) finds 1,783 endpoints. 877 of them lie in the FFT delay
lines, 614 on D pins (the functional links between words behind
different gates) and 263 on SI pins. The macro write pins take 761
buffers through 396 endpoints of class other, most of them in chains
of two to five BUFx2, and 347 endpoints have two or more buffers.

2. Cause
========

The flow's margin was set from a gap of 4.7 ps between its extracted
figure and sign-off's in release 1.0 (review row R-21). The gaps were
measured again on the base layout over the 20,046 endpoints within
40 ps of hold at the fast corner, func mode.

.. table:: Hold gap per endpoint, base layout (ps)

   ======================================  ======  =====  =====  =====
   Pair                                    Mean    p5     p1     Worst
   ======================================  ======  =====  =====  =====
   Sign-off against the flow, extracted    -0.69   -1.34  -1.81  -5.75
   Sign-off against placement estimates    -0.60   -1.97  --     -15.1
   Extraction against placement estimates  +0.04   -1.25  --     -11.3
   ======================================  ======  =====  =====  =====

The largest extracted gaps are at ``u_coef.u_set1.u_macro/wd_in`` and
at the decoder's registers behind ``in_data``, whose budgets count from
the mean clock arrival.

The margin was not the main cost. The router's hold repair also pads
ends that meet the margin narrowly, unless the margin is below 0. At
global route a margin of 0 ps left the worst end at +10.1 ps, and on
the routed layout a 9 ps margin added 1,054 cells although no end was
under 10.6 ps. The padding is what filled the base with buffers.

3. Fix
======

- A new stage (``make hold``) runs between the marker ECO and
  finishing. ``flow/extract.tcl`` extracts the routed layout in a
  session of its own and writes its SPEF, and ``flow/hold.tcl`` reads it
  for each corner and mode, repairs hold, places the new cells with the
  routed ones locked, removes the wires of every net whose pins changed
  and routes incrementally, with the marker rounds of the ECO stage.
  It writes ``5_hold.odb`` before its own extraction, so the router's
  patches stay (review row R-26). Finishing reads ``5_hold.odb``.
- The stage times func and shift at SS and FF in one session. Bypass
  is left out, because three modes in one session timed its fast scene
  with the slow views (-231 ps where a session of its own read
  +13.6 ps), and its hold paths are a subset of func's.
- The routed repair mends only the ends that miss (the layout tool's
  form is in ``tools/pnr_hooks.tcl``). Its margin is the 3 ps floor
  plus the worst extracted gap, rounded up: 9 ps from the base's
  5.75 ps at first, and 12 ps once step 3 showed 8.1 ps (section 4).
- The tree and global-route repairs take a margin of -0.001 ps, so
  they mend the ends that miss on estimates and pad none.
- The kit's delay cells HB1xp67 to HB4xp67 are freed for hold repair
  alone, after the tree and on the routed layout. The global-route
  repair in ``flow/route.tcl`` still uses buffers only.

4. Steps
========

Each step was built to GDS from the same placement, whose repair ended
at +41.5 ps in every run. Step 4 changed only the routed margin and
reran the stages from the hold stage on. Hold cells are the instances
named ``hold*``, delay cells included, counted in the final DEF, and
stage cells are those that the hold stage added. Flow figures are the
flow's own extracted figures in func mode.

.. table:: Hold cells and flow timing by step

   ====  ==================  ========  =====  =====  ======  ======  =====
   Step  Margins (ps), tree  Routed    Hold   Area   Flow    Flow    Stage
         and global route    margin    cells  (um2)  hold    setup   cells
   ====  ==================  ========  =====  =====  ======  ======  =====
   base  15 (buffers only)   --        2,207  177.1  +10.9   +21.7   --
   1     10                  9 (pad)   2,239  145.0  +14.0   +21.9   1,054
   2     0                   9         1,122  81.9   +9.2    +20.0   0
   3     -0.001              9         565    39.5   +9.1    +20.3   66
   4     -0.001              12        698    47.4   +11.7   +20.3   199
   ====  ==================  ========  =====  =====  ======  ======  =====

Step 1 added the stage and freed the delay cells, with the padded
repair at every stage. Step 2 stopped the padding on the routed layout
and step 3 at the tree and global route as well. At the tree alone,
with the 15 ps margin, the delay cells took 1,314 cells where buffers
took 1,669.

Before its repair, the routed layout of steps 3 and 4 read -2.7 ps at
``u_dec.head_beat[19]`` (from ``in_data``), with 72 ends under 9 ps.
In step 4 the stage added 199 cells and rerouted 397 nets, and the
router left no marker.

::

   hold: -2.7 ps (func, extracted, before repair)
   hold: 199 hold cells added to 499, 397 nets to route again
   markers: 0 router violations after the hold route
   hold: 11.7 ps (func, extracted, repaired)
   wns: 20.3 ps (func, extracted, repaired)

Sign-off on step 3 read +2.8 ps of hold at FF, under the floor, at
``u_dec.spare_beat[1]`` from ``in_data[1]``. The flow had read
+10.3 ps there. On that layout the gap at the decoder's registers
behind ``in_data`` and ``in_valid`` reached 8.1 ps, against 5.75 ps
on the base, while the 1st percentile of all ends stayed at 1.8 ps. Step 4
raised the routed margin to 12 ps, the floor plus 9 ps.

5. Result
=========

Sign-off's slack, power and placement checks were run on steps 3 and
4, and its slack and power checks on the base.

::

   base    figures: power_mw=103.88 period_ns=0.888 setup_slack_ns=0.017059 hold_slack_ns=0.00899
   step 3  figures: cell_area_um2=12356 power_mw=103.68 period_ns=0.888 setup_slack_ns=0.016448 hold_slack_ns=0.002776
   step 4  figures: cell_area_um2=12364 power_mw=103.69 period_ns=0.888 setup_slack_ns=0.016092 hold_slack_ns=0.008838

The table compares the base with step 4 against this release's
targets. The base's placed cells and area are counted from its final
DEF by sign-off's rule (no fill, decap or tap cells, no macros), and
the hold cells' power comes from ``scripts/power_classes.py`` on
sign-off's power report.

.. table:: Base and step 4 against the targets

   ===========================  ==============  ==============  ==============
   Figure                       Target          Base            Step 4
   ===========================  ==============  ==============  ==============
   Hold cells                   at most 2,000   2,207           698
   Hold cell area               --              177.1 um2       47.4 um2
   Hold cell power              --              0.265 mW        0.115 mW
   Hold, func and shift, FF     at least +3 ps  +9.0 ps         +8.8 ps
   Hold, bypass, FF             at least +3 ps  +13.3 ps        +10.3 ps
   Setup, func, SS              at least +20    +29.5 ps        +28.1 ps
   Setup, bypass, SS            at least +20    +17.1 ps        +16.1 ps
   Power                        at most 104.51  103.88 mW       103.69 mW
   Placed cells                 at most 73,091  70,401          68,892
   Cell area                    at most 12,728  12,494 um2      12,364 um2
   ===========================  ==============  ==============  ==============

Setup in bypass mode misses the goal, as it did before the change. The
path is the same, from ``pwr_req`` through one delay cell
(``hold7772``, an HB2xp67 of 75 ps at SS) in place of the base's two
buffers, to ``u_seq.reset_register``. The flow repairs hold in func
and shift, and bypass, which the flow does not time, counts this
port's budget from a mean arrival about 25 ps later.

The scan shift bench (``make netsim-scan NETSIM_STAGE=6_final``)
passed on the final netlists of steps 3 and 4:

::

   NETSIM PASS scan: 12 chains, 1910 shifts

A rebuild of step 3 from the floorplan in a second build folder gave
the same 565 hold cells of each master and the same figures in every
stage's report. Its final DEF was not compared line by line.

6. Scan segments in the delay lines
===================================

The base's path reports pointed at the delay lines, but mostly at
their D links. Of its 877 delay-line endpoints, 614 were D pins, which
shift the data in functional mode and keep their links whatever the
chains do, and 263 were SI pins. On step 4 the analysis finds 721
endpoints behind the 698 hold cells: 344 macro pins, 148 D pins, 129
SI pins and 100 others. Only 66 SI endpoints (66 cells) lie in the
delay lines, and these are all that stitching segments through the
lines could remove, so the chains were left as they are. The change
would also move the swap, stitch and reorder scripts, the chain file
and the scan shift bench.

7. Not done or not checked
==========================

- Setup in bypass mode at SS misses the 20 ps goal (+16.1 ps), as on
  the base (+17.1 ps).
- ``scripts/hold_buffers.tcl`` and ``scripts/power_classes.py`` stop on
  a hold cell that is not a buffer, so both reject the delay cells.
  The figures of steps 3 and 4 were taken with copies that accept
  HB cells. The analysis also takes ``hold_margin`` as its target,
  which is now the early margin, so its causes were not used here.
- Bypass is not timed by the flow, and the routed repair checks setup
  in func and shift only.
- Step 4 reran only the hold stage, finishing and GDS. The stamps of
  the earlier stages were renewed by hand, since only the routed
  margin changed. No clean rebuild of step 4 was made.
- Sign-off ran its slack, power and placement checks only. Its clock,
  electrical, routing, DRC, LVS, antenna, IR and equivalence checks and
  the project's clock check were not run on these layouts, and of the
  netlist benches only the scan shift was run.
- The layout tool's own routed repair, which repairs, routes and
  extracts in rounds, was not tried.
- The global-route repair in ``flow/route.tcl`` still uses buffers.
- Each step was built from one placement. No step was repeated with a
  second placement.

8. In the release
=================

Joined with the rebalanced clock tree, the released pins and the scan
input delay, the clean run of release 2.0 (run 37) has 1,460 hold
cells (1,166 from the tree and global-route repairs, 294 from the
routed stage; 880 of them delay cells), 105.8 um2 of them, and hold of
+9.6 ps at FF in func and shift and +10.8 ps in bypass at sign-off.
More cells than in step 4 came from the tree stage, where the
rebalanced always-on branch moved the register arrivals. Setup is
+39.9 ps: the bypass miss of step 4 went with the tree fix, which puts
the always-on registers at the DSP registers' mean, so bypass counts
its port budgets from nearly the same arrival as func. The hold-buffer
and power-class scripts now take delay cells as hold cells.
