.. ====================================================================
.. release_3_1_1.rst
.. Layout rules over the whole die, release 3.1.1
.. ====================================================================

===============================================
Release 3.1.1 (Layout Rules over the Whole Die)
===============================================

1. Starting point
=================

Release 3.1 (runs 74 to 76) signs off both levels, but its final GDS of
level ``demb`` breaks the kit's rule V5.M5.EN.1 at (106.956, 156.573)
um. Sign-off's DRC runs the flow's layout deck on 77 of the die's 384
windows of 10 um, and its default draw holds no window there. With
``--only drc --seed 132`` the windows cover that place, and the check
fails:

.. code-block:: text

   fail rule/V5.M5.EN.1: 1 of 'Min. enclosure of V5 by M5 on at least two opposite sides : 11nm' at (106.96, 156.57) in demb; stock blocks have none
   note: the deck ran on 77 of the die's 384 windows; --seed draws others

The deck also misses the design rule manual's spacing rules that
depend on edge length on M1 to M3 (tip to side 25 nm, tip to tip 27 and
31 nm) and on M8 and M9. Those checks keep only the error shapes that
touch no edge of another length class, and an error shape at a short
edge touches the long edges beside it, so such a gap is not reported. A
20 nm gap between an 80 by 34 nm M3 pad and an M3 wire, run through the
deck alone, gave no marker. Release 3.1.1 mends both faults at
their cause and lays both levels out again from the route stage. The
RTL, the netlist, the floorplan, the placement and the clock tree are
those of release 3.1.

2. Cut enclosure at a narrow strap
==================================

The grid builder trims the M5 straps at the macro halos, and between
two DSP macros it left a VSS strap 24 nm wide, the width of its cut,
from 126.337 to 156.717 um. The kit's wide power via rule for V5 draws
no M5 past the cut, and the strap's top cut ended flush with the strap,
so that cut had no enclosure on any side. Cuts further down the strap
are enclosed along it. The VDD_DSP strap beside it and the same strap at
the fast grade end past their last cuts.

Before detailed routing, the route stage now finds every supply strap
on M4 to M7 that is narrower than the layer's minimum width plus 22 nm,
so that it cannot enclose a cut at its sides, and draws it 11 nm past
its last cut at each end (``flow/grid_rules.tcl``).
At level ``demb`` it draws the one strap up to 156.728 um, and at the
fast grade none.

3. Spacing at short edges
=========================

``scripts/check_short_gaps.py`` measures the manual's length-dependent
spacing rules on the whole die, between facing edges. On release 3.1 it
found one kind of gap only.

.. table:: Gaps at short edges on release 3.1 (the final DEFs of run 75)

   ==========  =================================  ============  ============
   Level       Rule                               Gaps          Least gap
   ==========  =================================  ============  ============
   demb        M3.S.2, 25 nm, short to long edge  2,510         20.0 nm
   demb_fast   M3.S.2, 25 nm, short to long edge  2,730         20.0 nm
   ==========  =================================  ============  ============

Each gap lies between a side of a rail stack's M3 pad and a signal wire
on the next M3 track. The grid's M2 to M5 stacks carry two cuts a layer,
so their M3 pad is 80 nm wide and 34 nm tall, and its sides are short
edges. The technology LEF gives the router 18 nm of spacing to them,
and they are too long for its end-of-line rule, so the router kept
20 nm.

Three forms of the fix were tried, each routed at both levels.

.. table:: Fixes tried for the stack pads

   ===  ============================================  ==================================================
   Run  Form                                          Result
   ===  ============================================  ==================================================
   77   pads drawn 40 nm tall in the grid stage       81 new M3.S.2 gaps of 23 nm at level ``demb``,
                                                      between the pads' tops and wire ends on their own
                                                      tracks; 1 overflowing M2 edge at the fast grade's
                                                      global route
   78   routing blockage 7 nm wider than each pad,    2 overflowing gcell edges (M2, M4) at the fast
        drawn in the grid stage                       grade's global route; the flow stops there
   79   the same blockage, drawn after global         no overflow, no router marker, no gap at either
        routing and its repair                        level
   ===  ============================================  ==================================================

The blockage of run 79 keeps wires on the next track 25 nm from the
pads' sides, and leaves the pads' tops and bottoms as they were. It
takes 0.15% of M3's resources (805,452 against 806,675 at the fast
grade's global route), which the detailed router absorbs. Drawn after
global routing, it leaves the global routes and their repairs exactly
as the grid stage gives them, so the placement repairs of release 3.1
stand. The fast grade's global route is within one track of overflow
on M2, and the blockage moved it there in run 78. The blockages are
not streamed to the GDS.

4. Whole-die checks
===================

Two own checks now run in ``make signoff`` at each level on the whole
die of the final GDS, each with a failing copy.

- ``make check-short-gaps``: the spacing rules of section 3, on M1 to
  M3 and on M8 and M9. Its copy holds one 80 by 34 nm M3 pad 20 nm
  beside an M3 wire in the die's north margin and must fail with that
  one gap.
- ``make check-cut-enclosure``: every cut from V3 to V7 with 11 nm of
  the metal below and of the metal above on two opposite sides. The
  deck has the lower-metal rules, in its windows only, and none of the
  upper-metal ones. Its copy holds one V5 cut at the end of a 24 nm M5
  strap and must fail with that one cut.

On release 3.1's layout of level ``demb`` the enclosure check found the one
cut at (106.956, 156.573) um of 50,525 V5 cuts, and so did a whole-die
run of the deck's own enclosure rules. On the fast grade's it found
none. The deck's other rules were not run outside sign-off's windows.

5. Runs
=======

Runs 77 and 78 are the trials of section 3. Run 79 routed both levels
with the grid rules from release 3.1's grid stage in the working tree:
no overflow at global route and no router marker at either level, both
whole-die checks clean, and sign-off's DRC at ``--seed 132`` passed at
level ``demb`` (``PASS drc 3 of 3 items passed``). ``make signoff
SIGNOFF_FLAGS=--record TOOL_THREADS=7`` from a clean checkout of commit
85fde63 (run 80, 130 min) rebuilt run 79's final DEFs byte for byte and
ended with the lines below. Every own check of both levels passed, and each
failing copy failed, the two new ones with exactly the gap and the cut
that they hold.

.. code-block:: text

   SIGNOFF PASS demb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS demb_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FIGURE M3.S.2 0 gaps under 25 nm (short edge to long edge)
   FIGURE V5.M5.EN.1 0 of 50494 V5 cuts with less than 11 nm of M5 on two opposite sides
   MISS M3.S.2 1 gaps under 25 nm (short edge to long edge, least 20.0 nm)
   MISS V5.M5.EN.1 1 of 50495 V5 cuts with less than 11 nm of M5 on two opposite sides

The last two lines are the failing copies of level ``demb``. The fast
grade's power cycle and rail loss passed in the open simulator in
2,500 s and 2,135 s. On run 79's layouts, which run 80 rebuilt, sign-off's
DRC also passed at level ``demb_fast`` with ``--seed 132`` and at level
``demb`` with ``--seed 5``. The
routing changed the figures of release 3.1 by little, as the table
below gives. The placement, the tree and the placement repairs are
those of release 3.1, and the routed hold repair placed 934 and 875
hold cells against 935 and 883.

.. table:: Release 3.1 (run 75) against release 3.1.1 (run 80)

   ==============================  ================  ================  ================  ================
   Figure                          demb, 75          demb, 80          fast, 75          fast, 80
   ==============================  ================  ================  ================  ================
   Setup slack (ps)                +27.6             +28.6             +24.3             +24.0
   Hold slack (ps)                 +9.5              +10.0             +9.4              +9.7
   Power (mW)                      107.29            107.30            118.07            118.07
   Placed cells                    71,196            71,195            74,718            74,710
   Cell area (um2)                 12,583            12,583            12,976            12,976
   Port skew (ps)                  9.3               8.9               12.1              12.0
   clk_eng insertion, skew (ps)    290.8, 42.1       291.0, 43.5       292.0, 31.0       291.8, 30.9
   Drop VDD_DSP / VSS / VDD_AO     1.41/1.71/0.47%   1.41/1.71/0.47%   1.46/1.81/0.81%   1.46/1.81/0.82%
   Hold cells                      935               934               883               875
   M3.S.2 gaps, whole die          2,510             0                 2,730             0
   V5.M5.EN.1 cuts, whole die      1                 0                 0                 0
   ==============================  ================  ================  ================  ================

The whole-die gap and enclosure figures of release 3.1 were measured on
its layouts as rebuilt from commit 79dea42, whose final DEFs equal
run 75's.

6. Not checked
==============

- The deck's rules other than cut enclosure are run only in sign-off's
  77 windows of each level (pending rows ``demb_drc_windows`` and
  ``demb_fast_drc_windows``).
- The manual's other rules that the deck leaves out (among them the
  width rules M4.W.4 and the track rules AUX.2 and AUX.4 of M4 to M7)
  were not measured.
- No ``--release`` repeat of run 80 was made.
