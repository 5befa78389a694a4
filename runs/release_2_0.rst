.. ====================================================================
.. release_2_0.rst
.. All-layer revision of release 2.0
.. ====================================================================

====================
Release 2.0 Revision
====================

1. Starting point
=================

Release 1.3 carried status beat bit 21 by a metal-only change on the
base layers of release 1.2, so what those layers held stayed: a clock
tree that had lost balance with the spare flops, hold repaired on
estimated parasitics with a 15 ps margin and 2,898 hold buffers, and
scan inputs that missed hold with an ideal driver. Release 2.0 folds
the change into the RTL, the model and the cases, and rebuilds every
layer with the ports, pin shapes, outline and bump map of release 1.3.

The folded sources with the flow of release 1.3 (run 29) synthesized to
63,113 cells and routed with 0 router markers, but the own clock check
read clk_eng at 355.6 ps of insertion and 72.4 ps of skew at SS, over
the specification's 350 ps.

.. code-block:: text

   FIGURE clk_eng_insertion_ps_func_ss 355.6
   FIGURE clk_eng_skew_ps_func_ss 72.4
   MISS clk_eng insertion 355.6 ps at ss, limit 350 ps

The same run moved 75 of the 101 signal pins along their edges, since
the pin placer ordered them from the netlist (``make check-pins`` on
it: 150 differing shape lines).

2. Fixes
========

Each fix was worked out in a trial clone of its own and is described
in its record. The table lists them.

.. table:: Fixes of release 2.0

   ======================  ==========================================  ===================
   Item                    Fix                                         Record
   ======================  ==========================================  ===================
   Pins                    placed from the released shapes             specification 7.3
   clk_eng tree            always-on spare flops hung after the tree,  clock_tree_2_0.rst
                           trunk repeater removed, always-on branch
                           balanced by the timer
   clk_wfm tree            buffers taken out or sized after the tree   this record
   Hold                    repair on extracted parasitics after        hold_repair_2_0.rst
                           routing, delay cells, no padding earlier
   Scan inputs             HB3xp67 beside each scan input's buffer     scan_inputs_2_0.rst
   Marker ECO              marked nets' neighbours rerouted from the   this record
                           second round
   ======================  ==========================================  ===================

With the first three fixes together (runs 34 and 35) every target was
met but one: clk_wfm read 138.0 ps of insertion against 127.4 ps in
release 1.3. The tree builder had balanced clk_wfm to its deepest
path, the FIFO read gate with two levels behind it, driven through a
second buffer about 80 um from the root. Sizing every clk_wfm buffer
within the 3.5 ps skew gained nothing, because any one change
unbalanced the tree. A step after the tree now takes out or sizes one
buffer at a time and keeps, each round, the move that lowers the
latest sink most while the skew stays within 12 ps. It took out the
far buffer and sized three others.

.. code-block:: text

   clock: clk_wfm latest sink 123.0 ps, skew 1.5 ps (was 144.2 and 1.2 ps), 4 moves

On that layout two neighbouring read pins of the segmenter's overlap
register file met in one end-of-line keep-out on M5 in every round of
the marker ECO, which rerouted only the two marked nets. From its
second round the ECO also reroutes the nets on pins within 1 um (then
3 um) of each marker, which cleared them with 12 more nets.

.. code-block:: text

   eco: 2 router markers after round 1
   eco: round 2 adds 12 nets on pins within 1.0 um of a marker
   eco: 0 router markers after round 2

3. Results
==========

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` from a clean
checkout of 3f66fe5 (run 37, 55 min) ended ``SIGNOFF PASS demb`` with
28 checks, and every own check passed. The table compares release 1.3
(runs 27 and 28) with release 2.0 (run 37).

.. table:: Release 1.3 against release 2.0

   ===================================  ================  ================  ==============
   Figure                               1.3               2.0               Target
   ===================================  ================  ================  ==============
   clk_eng insertion, SS (FF)           328.8 (210.5) ps  292.6 (190.7) ps  310 ps
   clk_eng skew, SS (FF)                61.2 (39.7) ps    44.5 (33.4) ps    50 ps
   port skew, clk_eng                   31.9 ps           18.7 ps           20 ps
   clk_wfm insertion, SS (FF)           127.4 (81.3) ps   119.0 (76.8) ps   127.4 ps
   clk_wfm skew, SS (FF)                3.5 (3.5) ps      3.2 (3.8) ps      3.5 ps
   hold cells                           2,898             1,460             2,000
   hold cell area                       --                105.8 um2
   hold, worst of every mode            +7.1 ps (FF)      +9.6 ps (FF)      +3 ps
   setup, worst of every mode           +32.1 ps (SS)     +39.9 ps (SS)     +20 ps
   scan input hold, ideal driver        -15.1 / -10.1 ps  +55.4 / +19.9 ps  +3 ps
   (SS / FF)
   power at the workload                104.51 mW         104.16 mW         104.51 mW
   clock power                          6.75 mW           6.79 mW
   placed cells                         73,091            71,103            73,091
   cell area                            12,728 um2        12,559 um2        12,728 um2
   IR VDD_DSP / VSS / VDD_AO            1.80 / 2.2533 /   2.17 / 2.2525 /   2.4, VSS 2.26
                                        0.86%             0.95%
   SLVT share                           1.93%             1.99%             35%
   coefficient read                     4 gates           5 gates           5
   utilization (placed, spares out)     52.54%            52.51%            frozen outline
   signal pins against release 1.3      equal             0 of 101 differ   equal
   ===================================  ================  ================  ==============

The hold cells are 566 HB1xp67, 155 HB2xp67, 139 HB3xp67, 20 HB4xp67,
408 BUFx2 and 172 BUFx4; 1,166 came from the tree and global-route
repairs and 294 from the routed stage. The figures of the sign-off run
are its own, from extracted parasitics at every corner; the own
checks' figures come from their scripts on the same final layout. The
macros' views are typical only, so power, IR and every figure through
a macro are estimates.

4. Changed figures
==================

VDD_DSP's static drop rose from 1.80% to 2.17%, with its worst point
at the buffer of a forward FFT register file's write clock, beside the
macro's pins at the top of the core. The macro clock buffers stand
beside their pins by design (specification, section 8), and the figure
stays inside the 2.4% limit; the grid was not changed. The coefficient
read rose from four cells to five (four on the way out), the bound, on
the new placement; it is counted on the final netlist by
``make check-coef-read``. Setup gained about 8 ps and hold about 2.5 ps
over release 1.3, and the cell area fell by 169 um2, mostly through the
hold cells (from 2,898 buffers to 1,460 smaller cells).

5. Own checks and the content stamps
====================================

While run 37's own checks ran, a make call in another checkout named
run 37's build folder by its absolute path. It rewrote the stage
stamps with other path names, so the own checks' make in run 37 saw
changed stamps and rebuilt the layout from the floorplan before the
scan-input check. The rebuilt final DEF is byte for byte the one that
sign-off read (sha256 c5287518...), so every own check judged the
signed-off layout, but some of them judged a rebuild of it. The
release run (run 38) started from an empty build folder: from a clean
checkout of b970afe, ``make signoff SIGNOFF_FLAGS=--release
TOOL_THREADS=8`` ended ``SIGNOFF PASS demb`` with 29 checks, marked
release, with the same final DEF, and every own check passed with no
stage built twice, the base-layer digest and its moved-cell copy
among them.

6. Not checked
==============

The views were built from run 37's layout and read back
(``make views-check``: every corner within the tolerance, the scan
inputs' model hold arcs at least +19.9 ps), but were compared with
those of release 1.3 only at the sharpest transition of each arc. The
flat timing of a top level with these views was not run, since the
block has no top here. The bypass mode is not timed in the routed hold
stage (review row R-57); sign-off reads it at +10.8 ps. The
ideal-driver figures of the scan inputs rest on the flow's extraction,
since sign-off times ports only with the specification's driver.
