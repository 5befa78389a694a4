.. ====================================================================
.. release_2_2_1.rst
.. Hand-off checks and release 2.2.1
.. ====================================================================

=================================
Release 2.2.1 (Hand-off Checks)
=================================

1. Starting point
=================

Release 2.2 (commit 1efd218, runs 53 and 54) signs off both levels. Two
of the checks behind the hand-off had gaps, and the specification's
static drop section still gave release 1.0's figures. Level ``demb``'s
VSS drop of 2.2525% was held to its 2.26% bound only by the README's
table, and the fast grade's LEF was compared with the LEF that level
``demb`` builds in the same run, which is release 2.0's only while that
level is unchanged. Neither layout changes in this release. The fast
grade's grid margin stage is not run at level ``demb``, since its
global route and hold repair would replace release 2.0's base layers
(design review, R-70 to R-72).

2. Drop per net at level demb
=============================

``make check-drop`` reads the drop line of each net from the sign-off
report and holds it to the level's bounds. It now runs at both levels,
with 2.4% on VDD_DSP and VDD_AO and 2.26% on VSS at level ``demb``, and
with the fast grade's goals of 2.0, 2.0 and 1.2% as before. Its copy,
a report without the VSS line, must fail at each level. The lines of
level ``demb`` in run 55 are below.

.. code-block:: text

   FIGURE drop_VDD_DSP_pct 2.1695 (at most 2.4), 13.7 mV at u_dsp.u_fwd.u_delay128.u_macro.wclk_clock_buffer (93.852, 154.71)
   FIGURE drop_VSS_pct 2.2525 (at most 2.26), 14.2 mV at u_dsp.u_inv.u_delay128.u_macro (226.972, 142.752)
   FIGURE drop_VDD_AO_pct 0.9536 (at most 2.4), 6.01 mV at u_coef.u_set1.u_macro.clk_clock_buffer (47.25, 156.33)
   MISS no drop line for VSS                                   (copy without the VSS line)

3. LEF against release 2.0
==========================

``scripts/compare_lef.py abstract`` writes the parts of a LEF that fix
the slot, one line per fact: the macro's class, foreign reference,
origin and size, every signal pin's direction, use and shapes, and
each supply pin's direction, use and shapes on M8 and M9. ``make
views-reference LEVEL=demb`` wrote ``signoff/release_2_0.abstract``
(381 lines) from the LEF that level ``demb`` builds from release 2.0's
final layout. ``make views-compare-lef`` compares the LEF of any level
with that file and fails on any difference. Obstructions and supply
shapes below M8 are left out, since a grade may change them.

In run 55 both levels' LEFs equal the abstract (101 signal pins, 3
supply pins), and the copy of each with ``clk_wfm`` one M4 track higher
failed with the line below. By hand, copies of the fast grade's LEF
with a taller outline, one VDD_DSP M9 strap narrowed, ``dsp_pgood``
removed or ``clk_wfm`` made an output each failed, and a copy with a
changed obstruction passed.

.. code-block:: text

   LEF DIFF pin clk_wfm at M4 235.896 38.448 235.98 38.472, reference M4 235.896 38.4 235.98 38.424
   LEF FAIL 1 difference in outline or pins

4. Grid solve and bump currents
===============================

Sign-off gives each pin's drop but not the current of each bump, which
the specification lists. ``make bump-currents`` solves each net's final
grid with sign-off's sheet and cut resistances, the level's sign-off
power report and the bump feed points (``scripts/ir_breakdown.tcl``),
then rebuilds one sink per pin and sums the current of each bump's
feed points (``scripts/ir_path.py``). The solve first ran on the layout
tool, whose drop analysis read well above sign-off. The open layout
tool, on the same script and inputs, reads within 3%, as below, so the
solve now runs on it. The solver script also sets the V0, V9 and Pad
resistances as sign-off does, which did not change the layout tool's
reading.

.. table:: Worst drop of the fast grade's final layout, run 55 power report (mV)

   =======  ===========  =========  ========
   Net      Layout tool  Open tool  Sign-off
   =======  ===========  =========  ========
   VDD_DSP  12.7         9.38       9.15
   VSS      12.2         11.7       11.4
   VDD_AO   5.81         4.06       4.05
   =======  ===========  =========  ========

Earlier records read the flow's VDD_DSP at about 1.5 times sign-off's
(run 42) and did not say which tool ran the solve. The layout tool's
reading here is of that size, but run 42's layout was not solved again.

After the sinks are rebuilt the worst drop reads 13.9, 14.8 and 6.2 mV
at level ``demb`` (sign-off 13.7, 14.2, 6.0) and 9.5, 12.0 and 4.2 mV at
level ``demb_fast`` (sign-off 9.15, 11.4, 4.05). The bump currents add
up to 140.3 mA (VDD_DSP), 165.3 mA (VSS) and 25.1 mA (VDD_AO) at level
``demb``, and 154.2, 181.2 and 27.0 mA at level ``demb_fast``. VSS
carries the sum of the two supplies, and 165.3 mA at 0.63 V is the
level's 104.16 mW of workload power. The largest bump current is VSS
bump D3's, 31.0 and 34.6 mA. The specification, section 9.2, lists
every bump.

5. Documents
============

The specification's static drop section gives the drop per net with
its worst point of both released layouts (run 53), the bump currents
(run 55) and six maps. ``scripts/ir_map.py`` now prints the scale under
the colour bar in mV (0, 7.6 and 15.1 mV). The maps were drawn from
run 55's pin voltages, and each equals pixel for pixel the committed
map of the same layout (run 48 for level ``demb``, run 53 for level
``demb_fast``) above the new labels. The other figures of the
specification and the integration notes that a later release changed
were read through, and each now gives the released figure with its run
or names the release it belongs to. The integration notes say where
the abstract of release 2.0 is kept and what it covers.

6. Release runs
===============

Run 55 is ``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` from
a clean checkout of commit a05d1d9 (64 min). Its sign-off lines are
below.

.. code-block:: text

   SIGNOFF PASS demb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS demb_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both final DEFs are those of release 2.2 (sha256 c5287518... and
68c72139...), and the recorded sign-off figures (``runs/signoff.csv``)
did not change. Every own check of both levels passed, the two new
ones among them, with the figures of run 53, and every failing copy
failed.

The release commit 6521568 records run 55. Run 56 is ``make signoff
SIGNOFF_FLAGS=--release TOOL_THREADS=8`` from a clean checkout of it
(69 min), with the lines below. The final DEFs, the own checks' figures
and the failing copies are those of run 55. CI (``.ci/run`` with an
empty home folder) passed in 9.5 min at 6521568.

.. code-block:: text

   SIGNOFF PASS demb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS demb_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

7. Not checked
==============

- The 3% between the open tool's solve and sign-off was not traced.
- The abstract's generator reads the LEF that the flow writes. It was
  not run on a LEF from another writer.
- Release 2.0's abstract was written from a LEF built at the head from
  release 2.0's final layout, not from the LEF of run 38, which was not
  kept. Runs 53 to 55 built level ``demb``'s LEF from the same DEF.
