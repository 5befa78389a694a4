.. ====================================================================
.. place_first.rst
.. First placements of the full netlist
.. ====================================================================

=========================
First Placements
=========================

1. Runs
=======

The full netlist was placed twice on the fallback floorplan, in which
the coefficient macros stand upright in an always-on column at the west
end (see the trial route record). Run 4 placed the netlist of the first
synthesis, without clock gates (102,068 cells); run 6 the netlist with
inferred clock gates (66,214 cells). Both used 8 threads.

.. table:: Placement figures

   ===========================  ===============  ===============
   Figure                       Run 4            Run 6
   ===========================  ===============  ===============
   core (um)                    248.40 x 166.05  231.01 x 154.44
   strip depth, column (um)     40.50, 53.46     40.50, 53.46
   density AO / DSP             35% / 67%        34% / 69%
   scan flops, chains           17,616, 12       17,846, 12
   WNS, TNS at SS (ps)          +36.2, 0         +29.6, 0
   utilization after repair     55.12%           54.85%
   global-route overflow        0                0
   run time, floorplan+place    about 40 s       about 70 s
   ===========================  ===============  ===============

2. Findings
===========

The worst paths of both runs are multiplier logic (twiddle multipliers
of both transforms, the mode matrix's products). None is set by
placement. The coefficient read keeps 235 ps of slack on the address
half and 397 ps on the return half.

The always-on region is placed at about a third of its area, because
the strip cannot be shallower than one bump row and the column is set
by the two macros side by side. The DSP region takes the rest of the
54% budget and is placed near 69%; it closes timing regardless. In run
6 the always-on cells cluster west of centre in the strip, away from the
output pins on the east edge; the FIFO's read side is on clk_wfm and met
its budget.

Early sign-off on run 6 first failed its sdc check on zero budgets for
the stitched scan ports in func and bypass (26 of 30 items). With
200 ps budgets on those ports it passes lock, placement, exceptions,
constrained and sdc.

3. Not checked
==============

Hold was not repaired at placement, and the scan_en net was buffered
only from run 6 on.
