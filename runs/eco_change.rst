.. ====================================================================
.. eco_change.rst
.. Release 1.3 metal-only change and level demb_eco1
.. ====================================================================

==================================
Release 1.3 Metal-Only Change
==================================

1. Starting point
=================

Release 1.2 (commit abdea60, runs 23 to 25) signed off the base with
843 spare cells, and its base layers are recorded in
``signoff/demb_base.digest``. Release 1.3 drives status beat bit 21
with the coefficient set of a DSP record, in metal alone on those base
layers, and signs the result off as level ``demb_eco1``
(specification, section 13). The base's RTL, testbench, cases, flow
scripts, constraints and synthesis script are unchanged and pass the
lock, so make rebuilds the base of release 1.2.

2. Patched sources
==================

The patches in ``eco/`` give the tracker ``head_set = head_dsp &&
entry_set[head_pointer]`` in bit 21 of its status beat, the model the
same bit, the case generator two new cases, and the testbench a check
of bit 21 on every status beat. ``make eco-case-diff`` compares the
base cases with the copy's:

::

   coef_race    1
   malformed    1
   set_bypass   new, not compared
   set_status   new, not compared
   8 cases compared, 2 status beats differ in bit 21, 0 faults

A copy with bit 20 of one status beat cleared fails, naming word 1602
of coef_race. The new test set_status runs after coef_race in one run
(the bench already had the twelve runs that sign-off allows). On the
base RTL it fails at the first DSP record on set 1:

::

   BENCH FAIL status 28108000 of record 40 has bit 21 (set) = 0, expected 1 for set 1 on the DSP path

The four mutant survivors of level ``demb`` in release 1.2 (4, 26, 100
and 110) were each run against the patched bench, side by side with
the unmutated RTL under random records, configuration packets, power
cycles, rail losses and resets (5 seeds of 2 million cycles each). None
differed at a port on any cycle, while a mutant that set bit 21 on
bypass records differed at once, so no port-level test was added.
The arguments are in section 5.

3. The change
=============

The base's final layout of the same build must pass the digest check
first. ``eco/connect.tcl`` then checks every entry of ``eco/change.tsv``
against it (16 spares with master, place, tied inputs and open
outputs, 15 taps by the pin that identifies them, 2 rewired pins),
wires the change in the database and removes the wires of the 36
touched nets. ``eco/route.tcl`` reads the result as DEF, turns the
other 77,612 wired nets into special wiring (1,423,968 shapes), and
routes the 36 nets alone. ``eco/splice.py`` puts their entries into
the patched DEF, and ``eco/finish.tcl`` writes the final database,
DEF, netlist and SPEF and times the change. The whole stage took about
one minute. ``make eco-table-negative`` stops the script on a table
that names the NAND3 as a NAND2, before anything is wired:

::

   ECO FAULT spare spare_ao_17_nand3: master is NAND3xp33_ASAP7_75t_R, not NAND2xp5_ASAP7_75t_R
   ECO FAIL: 1 faults in the table against build/demb/6_final.odb, nothing wired

The figures of the change are listed below (run 27, clean checkout of
e1cf0c0).

.. table:: The change

   ===============================  ====================================================
   Item                             Figure
   ===============================  ====================================================
   Spares used                      16 (6 INVx2, 7 AOI22xp5, 1 NAND3xp33, 2 NAND2xp5)
   Nets added                       16, 99.7 um of wire
   Nets of the base rerouted        20 (15 taps, 2 left by the rewired pins, 3 ties),
                                    224.9 um after the change
   Wire and vias, whole layout      +179.1 um (398,748 to 398,928 um), +156 vias
   Router markers                   0
   Cells placed, moved, removed,    0, 0, 0, 0 (sign-off frozen check)
   resized
   Masks changed                    M2, M3, M4, M5, V1, V2, V3, V4 (M1: 220 VIA12 cuts
                                    whose M1 lies inside existing M1, so no M1 change)
   Masks unchanged                  every front-end and middle-of-line layer, V0, M1,
                                    M6, M7, V5 to V8, M8, M9, pin and label layers
   ===============================  ====================================================

The flow's timer, with the base's finishing settings, gives the worst
paths through the change and the design's slack before and after.

.. table:: Timing through the change (flow timer, extracted)

   ==========================  ===========================  =====================
   Figure                      Base (through u_track._1630_  After the change
                               and u_track._1679_)
   ==========================  ===========================  =====================
   Setup, SS                   +128.4 ps                    +157.7 ps
   Hold, FF                    +56.2 ps                     +70.4 ps
   Hold, SS                    +124.1 ps                    +155.7 ps
   Setup, FF                   +482.6 ps                    +514.6 ps
   Design WNS, func            +20.1 ps                     +20.1 ps
   Design hold, func           +6.4 ps                      +6.4 ps
   ==========================  ===========================  =====================

4. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` from a clean
checkout of e1cf0c0 (run 27) rebuilt the base to GDS, with the same
final DEF as release 1.2, and ended ``SIGNOFF PASS demb: 28 passed``,
then built the change and ended ``SIGNOFF PASS demb_eco1: 29 passed``,
frozen, equiv and rtl among them. The frozen check reported:

::

   ports, pins, outline, base_layers, clock_tree   0 changes
   layer/V7, layer/M8, layer/V8, layer/M9           0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 36

equiv proved 18,179 of 18,179 registers' next states equal to the
patched RTL's synthesis. rtl proved 16,680 of them and the outputs
equal to the patched RTL; the other 1,499 points (the twiddle products)
rest on 64 random runs of 20,000 cycles, as in release 1.2. The own
checks of both levels passed; at level demb_eco1 they ran on
``build/eco1``'s own layout, netlist, SPEF, chain file and cases. The
own clock check at level demb_eco1 reads the level's SPEF, which the
router's extractor writes, and gives clk_eng 327.2 ps of insertion and
58.5 ps of skew at SS (208.8 and 38.2 ps at FF). The same check with
the open timer's own extraction, as it runs for the base, gives 328.8
and 61.2 ps on the changed layout, the base's figures, so the change
left the clock tree's timing as it was and the 1.6 ps is the
extractors' difference. The figures of both levels are listed below.

.. table:: Sign-off figures (run 27)

   =============================  ====================  ====================
   Figure                         demb (1.2 base)       demb_eco1 (1.3)
   =============================  ====================  ====================
   Setup (func, SS)               +32.1 ps              +32.1 ps
   Hold (FF)                      +6.7 ps               +7.1 ps
   Power at the workload (SS)     104.51 mW             104.51 mW
   Placed cells                   73,091                73,091
   Cell area                      12,728 um2            12,728 um2
   IR VDD_DSP, VSS, VDD_AO        1.80, 2.2533, 0.86%   1.80, 2.2533, 0.86%
   Port skew, clk_eng             31.9 ps               31.9 ps
   Synthesized cells              64,204                63,113
   Mutants (all, control)         28 of 30, 19 of 20    28 of 30, 19 of 20
   Nets rerouted                  --                    36 (goal at most 36)
   =============================  ====================  ====================

The patched RTL synthesizes to 1,091 fewer cells than the base RTL,
because the synthesis of the reference is a new run on a changed RTL;
the layout keeps every cell of the base, so placed cells and area do
not change. Mutant 110 was proved equivalent by the check's own proof
in run 27 at both levels, so the survivors there are 4, 26 and 100.

5. Survivors
============

No port-level test was added for level demb_eco1, since none of the
four survivors of release 1.2 can be seen at the ports:

- 110 (the decoder's reject flag resets to 1): at the first edge after
  reset the tracker marks its slot 7 as rejected. That mark is cleared
  when slot 7 is next allocated and is read only for a valid head
  record.
- 4 (the sequencer's serving bit stuck at 1): while the sequencer is
  off the DSP clock runs and the loss flag stays high, but the DSP is
  in reset behind closed clamps, no DSP record can open, and records in
  flight were already marked lost. The difference is power only, and
  the netlist power bench's stopped-clock check covers it.
- 26 (the write clock of a 64x64 delay macro inverted): each write
  lands half a cycle early, from flops on the same gated clock, and the
  delay line never reads a word in the cycle that writes it.
- 100 (the segmenter's half toggle inverted): the half bit toggles on
  511 samples of each frame instead of at the frame end, so the two
  halves are only relabelled.

These are arguments backed by random side-by-side runs, not proofs.

The release commit 79d7204 adds these figures to ``runs/signoff.csv``.
``make signoff SIGNOFF_FLAGS=--release TOOL_THREADS=8`` from a clean
checkout of it (run 28, 77 min) ended ``SIGNOFF PASS demb: 29 passed``
and ``SIGNOFF PASS demb_eco1: 30 passed``, both marked release with the
record check among them, with the same final DEF of both levels as run
27, and every own check of both levels passed.

6. Not checked
==============

The routing of the 36 nets was judged by the router's marker count
and by sign-off's drc, lvs and frozen checks; the held nets were not
checked beyond the frozen check's count of rerouted nets. The trial's
incremental route of release 1.2 is not repeated.
