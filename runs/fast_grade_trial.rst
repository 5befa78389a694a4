.. ====================================================================
.. fast_grade_trial.rst
.. Trial and first full pass of the 1.25 GHz grade
.. ====================================================================

===============================================
Fast Grade Trial and First Full Pass (1.25 GHz)
===============================================

1. Starting point
=================

Level ``demb_fast`` is the same RTL as release 2.0 with clk_eng at
800 ps and clk_wfm at 1000 ps, the port budgets kept in absolute terms,
and the crossing and asynchronous-input bounds at 800 ps (specification,
sections 5.1 and 10). The flow scripts are shared with level ``demb``,
and the grade's own settings stand in ``flow/levels/demb_fast.tcl``.
At the start the settings were those of release 2.0 apart from the
constraints and the placed-timing limit of -40 ps (5% of 800 ps).

Level ``demb`` was rebuilt from the head after the split into levels
(run 40, commit afd498c, 8 threads): its final DEF equals release
2.0's byte for byte (sha256 c5287518...), and its base-layer digest
check passes.

2. Synthesis at 800 ps
======================

Synthesis at the grade's period gave the cells below (run 39), against
the same RTL synthesized at 888 ps for release 2.0. The synthesis tool
drew 55% more LVT cells and 8% more cells in all, mostly in the two
FFTs' twiddle products and the mode matrix.

.. table:: Synthesized cells by threshold voltage

   ====================  ==========  ===========
   Cells                 888 ps      800 ps
   ====================  ==========  ===========
   RVT                   47,025      43,420
   LVT                   16,088      24,868
   SLVT                  0           0
   Total (with macros)   63,124      68,299
   ====================  ==========  ===========

The synthesis tool's own estimate missed 800 ps by 125 ps with ideal
clocks, on a mode matrix product (``u_dsp.u_mm.pass1`` to
``g_multiply[3].u_p.upper``); at 888 ps it had missed by 82 ps on the
same kind of path, and the layout repaired both.

3. Path classes at placement
============================

``scripts/path_classes.tcl`` sorts every end point within 60 ps of
failing by class, from the start and end point names, and reports the
worst path of each. The table gives the placed layout (ideal clocks,
scan flops, clock gates, 5% OCV and 27 ps of uncertainty at SS) and the
layout after the tree (propagated clocks), both of the adopted
placement of section 5 (run 41). No class has a failing end point.

.. table:: Worst setup slack by class, func at SS (ps; ends within 60 ps)

   ==================  ==============  ==============  ==========================================================
   Class               Placed          After tree      Worst path after the tree
   ==================  ==============  ==============  ==========================================================
   Ports               +59.3 (1)       +30.7 (21)      pwr_req to the sequencer's reset register
   Coefficient read    above +60       above +60       --
   FFT macro out       +40.4 (52)      +23.9 (143)     forward 64x64 register file to stage128's output register
   Into macros         above +60       +28.6 (5)       decoder to the overlap register file's read enable
   Twiddle products    +33.6 (333)     +18.6 (763)     inverse FFT, twiddle32 factor to shared product
   FFT stages          +30.9 (157)     +20.0 (515)     forward FFT, line64 select to its delay line
   Mode matrix         +25.4 (138)     +19.5 (241)     pass1 to a g_multiply product register
   Output FIFO         above +60       +43.8 (1)       tracker head pointer to the FIFO room register
   Other               +41.9 (1)       +37.6 (17)      decoder to the segmenter's descriptor
   ==================  ==============  ==============  ==========================================================

The macro-read class, which the plan expected to fail first, keeps
+23.9 ps after the tree. The tightest classes are the mode matrix and the twiddle products, both
multiplier stages that synthesis had already mapped largely to LVT.
The port paths meet with 30 ps or more (review R-60): every port is
registered with at most the reset gate, as built.

4. Threshold-voltage plan
=========================

The classes set the plan as follows.

- Synthesis keeps to RVT and LVT, and maps the multiplier stages of
  the twiddle products and the mode matrix to LVT where its timing
  needs (36.4% of the synthesized cells are LVT).
- Placement, tree and route repair keep to RVT and LVT in the first
  pass, and SLVT stays on the clock tree (2.6% of the cells after the
  tree).
- SLVT is the reserve for the routed misses of the same classes, within
  the 35% limit. Sizing and placement at the macros come first for the
  macro-read class, which meets here without them.

5. Congestion after the tree
============================

The first pass (run 39, release 2.0's placement settings) met placed
timing at +25.1 ps and its global route at placement had no overflow.
After the tree, global routing left one M2 edge a track over the
router's adjusted capacity (all edges had free tracks, and the detailed
router finished with no violation), in the mode matrix at (104.3,
92.3) um, and the route stage stops on any overflow. The report named
only mode matrix nets, so the trials below spread that unit, each run
from placement to detailed route with 4 threads.

.. table:: Placement trials against the overflow after the tree

   =====  =====================  ==========  ========  =========  ========  ====================  =================
   Run    Setting                Placed WNS  Tree WNS  Overflow   GR WNS    clk_wfm (estimate)    Result
   =====  =====================  ==========  ========  =========  ========  ====================  =================
   39     density 0.62           +25.1       +18.4     1 (u_mm)   +14.2     132.6 ps, 5.3 ps      stopped
   39a    0.62, u_mm padded 1    +29.7       +19.3     1 (FIFO)   +13.1     139.3 ps, 1.5 ps      stopped
   39b    0.58                   +25.1       +17.7     1 (u_mm)   +16.6     120.7 ps, 1.6 ps      stopped
   39c    0.62, u_mm and FIFO    +28.6       +6.3      0          +14.2     155.8 ps, 2.5 ps      clk_wfm too slow
   39d    0.62, u_mm padded 2    +33.4       +4.4      --         --        122.6 ps, 6.4 ps      tree stage faults
   39e    0.58, u_mm padded 1    +25.4       +18.6     0          +16.0     131.1 ps, 8.3 ps      adopted
   39f    0.60, u_mm padded 1    +26.1       +18.8     1 (vert.)  +14.7     122.6 ps, 2.2 ps      stopped
   =====  =====================  ==========  ========  =========  ========  ====================  =================

Padding the mode matrix alone moved the hot edge to the FIFO's gated
clock nets in the strip, and padding the FIFO as well stretched the
clk_wfm tree by 25 ps. Two sites of padding pulled the forward FFT's
register files 16 to 18 ps away from their registers' clock, which the
tree stage refuses. The lower density together with one site of
padding left no overflow with the tree and the timing intact, and is
the grade's setting (run 41, commit b656ea3, 8 threads, the same
placement as the 4-thread trial).

Level ``demb`` was rebuilt from the head with these settings in its own
file unchanged (run 40), so the padding and density are the fast
grade's alone.

6. First whole sign-off (run 42)
================================

``make signoff LEVELS=demb_fast TOOL_THREADS=8`` on the layout of run
41 (commit b656ea3) took 30 minutes, of which the sign-off command 18.
Its verdict and failing lines were:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 508 s
   PASS  power        4 of 4 items passed, 815 s
   FAIL  ir           2 of 3 items passed, 1099 s
           fail drop/VSS: 2.4502 % (at most 2.4), 15.4 mV at u_dsp.u_inv.u_delay128.u_macro (226.972, 142.752)
   PASS  goals        9 of 9 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for demb_fast: run once with --record, and commit it
   SIGNOFF FAIL demb_fast (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of the run are listed below, against release 2.0 (run 37)
and the grade's targets.

.. table:: Level demb_fast in run 42

   ===================================  ====================  =====================  ===================
   Figure                               2.0 (888 ps, run 37)  Fast (800 ps, run 42)  Target
   ===================================  ====================  =====================  ===================
   Synthesized cells                    63,113                68,288                 --
   Placed cells                         71,103                74,345                 at most 75,000
   Cell area                            12,559 um2            12,876 um2             at most 13,000 um2
   Setup, func SS / bypass SS           +39.9 ps              +22.4 / +32.4 ps       at least +20 ps
   Setup, func TT / FF                  --                    +135.0 / +179.1 ps     at least +20 ps
   Hold, FF / TT / SS                   +9.6 ps (FF)          +9.7 / +20.0 / +30.6   at least +3 ps
   Port skew at clk_eng                 18.7 ps               15.7 ps                at most 20 ps
   Power at the workload (SS)           104.16 mW             114.26 mW              at most 120 mW
   Clock / leakage power                6.79 mW / --          7.53 / 2.28 mW         --
   IR VDD_DSP / VSS / VDD_AO            2.17 / 2.25 / 0.95%   1.95 / 2.45 / 0.92%    at most 2.4%
   SLVT share                           1.99%                 2.56%                  at most 35%
   clk_eng insertion, skew (SS)         292.6 ps, 44.5 ps     290.4 ps, 44.7 ps      310 ps, 50 ps
   clk_eng insertion, skew (FF)         190.7 ps, 33.4 ps     188.9 ps, 31.2 ps      --
   clk_wfm insertion, skew (SS)         119.0 ps, 3.2 ps      127.9 ps, 23.3 ps      130 ps, 10 ps
   Hold cells                           1,460                 1,000                  at most 2,000
   Scan-input hold, ideal driver SS/FF  +55.4 / +19.9 ps      +63.2 / +19.6 ps       at least +3 ps
   Coefficient read                     5 cells               4 cells                at most 5
   Utilization, spares left out         52.51%                53.37%                 at most 54%
   Pins against release 1.3             0 of 101 differ       0 of 101 differ        equal
   Mutants caught (control)             28/30 (18/20)         28/30 (19/20)          --
   ===================================  ====================  =====================  ===================

Every mode times every corner with the hold and setup floors met, and
the scan shift, reset, power-cycle and rail-loss simulations pass on
the grade's final netlist, each fault copy failing as it must. DRC, LVS
and routing pass with no router violation. The misses were VSS drop,
the missing record row and clk_wfm skew (own clock check: the spare
flop ``spare_ao_11_flopa`` at 94.2 ps midway against the FIFO data
registers at 117.5 ps).

7. Static IR at the grade's power
=================================

The drop is static, so it scales with the power: 114.26 mW at this
grade against 104.16 mW in release 2.0. VSS rose from 2.25 to 2.45%,
and VDD_AO moved little (0.95 to 0.92%). VDD_DSP fell from 2.17 to
1.95%, and its worst pin moved from a macro clock buffer at the top of
the core to the forward FFT's 64x64 register file.

``scripts/ir_breakdown.tcl`` solved the grid of each net again with
sign-off's sheet resistances, the run's instance power and the bump
feed points, and ``scripts/ir_path.py`` took the worst VSS path apart.
The flow's solver read VSS at 14.0 mV on the final layout (sign-off
15.4 mV) and 13.9 mV on the placed layout, so the trials below are
judged on the placed layout against 13.9 mV. Its VDD_DSP figure reads
about 1.5 times sign-off's and is used only to compare grids.

.. table:: Worst VSS path, run 42 layout (14.0 mV at the inverse FFT's 64x64 register file, to bump D5)

   ==============  =========
   Part            Drop (mV)
   ==============  =========
   M9              9.30
   via M8-M9       1.44
   M4              1.19
   M6              0.76
   via M4-M5       0.63
   M5              0.30
   others          0.39
   ==============  =========

Two thirds of the drop lies in M9, between the corner register file and
bump D5 40 um west of it, since the nearest bump at the corner (D6)
is VDD_DSP. M8 and M9 and the bump map stay as released, so the grid
below M8 was strengthened in parallel with them. Each trial ran from
placement to detailed route with the adopted placement settings.

.. table:: Grid trials below M8 (drop from the flow's solver on the placed layout)

   =====  ===========================  =========  ===========  ========  ========  ==================  ========  ====================
   Run    Grid                         VSS (mV)   VDD_DSP      VDD_AO    Overflow  Capacity lost       GR WNS    clk_wfm (estimate)
   =====  ===========================  =========  ===========  ========  ========  ==================  ========  ====================
   41     as 2.0                       13.9       18.3         5.94      0         --                  +16.0     131.1 ps
   42a    M7 1.088 um (was 0.544)      12.4       17.0         5.11      2         M7 25%              +14.8     139.3 ps
   42b    M6 0.416 um (was 0.288)      13.2       16.8         5.78      0         M6 13%              +15.7     130.0 ps
   42c    M7 0.816 um                  13.1       17.7         5.50      0         M7 13%              +13.6     147.7 ps
   =====  ===========================  =========  ===========  ========  ========  ==================  ========  ====================

The widest M7 straps gave the most but overflowed at global route and
cost 9 ps at the tree. M6 at 0.416 um (the next legal strap width above
0.288 um) costs 13% of M6 and 1.9% of wire length, with no overflow,
and lowers VSS by 5%, which at sign-off's 15.4 mV gives about 14.6 mV
(2.33%). It is the grade's grid (commit a7f431d). M5 was left alone,
because the macros' pin columns are placed between its straps.

8. clk_wfm skew
===============

The tree builder hangs the 14 clk_wfm spare flops on an upper net of
that small tree, and the flow's step that shortens the clk_wfm tree
judged 8.3 ps of skew on estimated parasitics where the routed layout
has 23.3 ps. Two trials moved the spare flops after the tree.

.. table:: clk_wfm spare trials (estimates at the tree)

   =====  ================================================  ===================  ==========
   Run    Change                                            clk_wfm latest/skew  Result
   =====  ================================================  ===================  ==========
   41     spares with the tree builder                      131.1 ps, 8.3 ps     23.3 ps routed
   42d    each spare flop onto the nearest ungated leaf     157.7 ps, 30.9 ps    tree faults
   42e    clusters off the tree, hung by the timer as the   169.4 ps, 42.9 ps    worse
          always-on clk_eng spares are
   =====  ================================================  ===================  ==========

The nearest leaves lie far from the read-side clusters, and without the
spares the tree builder built a later clk_wfm tree (mean 133.6 ps) on
which the clusters stood up to 23 ps off its mean. Both trials were
taken out again, and the skew stays a miss (section 10).

A trial of SLVT in repair with a 25 ps setup margin (run 42f) was
stopped at detailed route once run 42 showed +22.4 ps of setup: it
raised the SLVT share to 13.2% for 39 ps after the tree.

9. Second whole sign-off (run 43)
=================================

Run 43 rebuilt the grade with the M6 grid (commit a7f431d) and ran
``make signoff LEVELS=demb_fast SIGNOFF_FLAGS=--record TOOL_THREADS=8``
in the working tree at commit c79b461, in 32 minutes. It ended ``SIGNOFF PASS
demb_fast`` with 28 checks, and its figures are now the grade's rows of
``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 510 s
   PASS  ir           3 of 3 items passed, 1059 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS demb_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table gives the figures that moved from run 42.

.. table:: Run 42 against run 43

   ===============================  ====================  ====================
   Figure                           Run 42                Run 43
   ===============================  ====================  ====================
   Setup, func SS / bypass SS       +22.4 / +32.4 ps      +27.2 / +35.2 ps
   Hold, FF                         +9.7 ps               +8.5 ps
   Power                            114.26 mW             114.28 mW
   Placed cells                     74,345                74,851
   Cell area                        12,876 um2            12,903 um2
   IR VDD_DSP                       1.95%                 2.34% (14.7 mV)
   IR VSS                           2.45%                 2.36% (14.8 mV)
   IR VDD_AO                        0.92%                 0.99%
   clk_eng insertion, skew (SS)     290.4 ps, 44.7 ps     277.0 ps, 34.4 ps
   clk_wfm insertion, skew (SS)     127.9 ps, 23.3 ps     132.1 ps, 4.8 ps
   Hold cells                       1,000                 1,084
   Scan-input hold SS / FF          +63.2 / +19.6 ps      +54.5 / +14.8 ps
   SLVT share                       2.56%                 2.44%
   Coefficient read                 4 cells               3 cells
   ===============================  ====================  ====================

Setup and hold of run 43 in each mode and at each corner are given
below (ps, extracted parasitics, 5% OCV).

.. table:: Run 43 slack by mode and corner (ps)

   ======  ======  ======  ======  ======  ======  ======
   Mode    Setup                   Hold
   ------  ----------------------  ----------------------
   \       SS      TT      FF      SS      TT      FF
   ======  ======  ======  ======  ======  ======  ======
   func    +27.2   +119.4  +164.5  +21.7   +15.0   +10.3
   bypass  +35.2   +122.2  +169.1  +26.4   +15.6   +8.5
   shift   +309.2  +471.5  +560.9  +21.7   +15.0   +10.3
   ======  ======  ======  ======  ======  ======  ======

VSS came down by 0.09 points, less than the 0.12 that the trial
estimated. The worst VDD_DSP pin is now the forward FFT register
file's write-clock buffer at the top edge (93.9, 154.7), at 2.34%
(section 10). The pins, floorplan rules, scan shift, reset, power-cycle
and rail-loss simulations and every copy made to fail them behaved as
in run 42. Level ``demb`` was rebuilt from the same commit in a clean
checkout with 8 threads (run 44): its final DEF is again release 2.0's
(sha256 c5287518...), and its base-layer digest check passes.

10. Grid trial at the top edge (runs 44a and 44b)
=================================================

On run 43's placed layout the flow's solver put the worst VDD_DSP pin
at the forward FFT's 64x64 register file (16.8 mV) and the worst VSS
pin at the inverse one (13.2 mV). One M5 pair of each net crosses the
forward file, 3.8 um from its west edge, so current from the far end
of its M4 supply bars runs 4.2 um along them to the strap. Those bars,
their cuts and the one M5 strap took 6.7 mV of the VDD_DSP path. On
the layout after the tree the macro clock buffers stood as high
(16.5 mV at the forward file's clock buffers, the pin that sign-off
also named). The rows end at the macro halo, where these buffers
stand, and the VDD_DSP strap beside that halo crosses no row there,
so each buffer drew its current along 4.5 um of M1 rail to the next
rail stack, 9.5 mV in rail and stack.

Run 44a added three things to the grid below M8 of the fast grade
only, all drawn after the grid builder with the vias that it made for
the same layers, since the grid builder leaves a macro grid with
straps of its own empty.

- A second M5 pair in each free gap over the four FFT register files,
  0.6 um or more from their pin columns (two pairs on each file).
- A second M7 pair in each free gap over every DSP macro, where no
  clock trunk runs (18 pairs). Added pairs rather than wider straps
  keep the pairs at their own spacing.
- At each DSP macro clock pin, an M5 strap from the rails beside the
  pin up to the nearest M6 strap of the net, with the grid's own rail
  stack at each rail, for every net that has no stack within 1.5 um
  (10 stacks).

The grid script draws none of these at level ``demb``, whose floorplan
database was rebuilt byte for byte. Run 44b put the same shapes on run
43's placed layout, to part the cost of the grid from that of a new
placement. The table below gives the flow's solver with run 42's
instance power and the macro estimates. The macro clock buffers exist
only after the tree, so their rows give the layout after the tree.

.. table:: Drop from the flow's solver (mV)

   ===================================================  ======  =======  =======
   Net or pin                                           Run 43  Run 44a  Run 44b
   ===================================================  ======  =======  =======
   VSS, placed                                          13.2    10.9     10.9
   VDD_DSP, placed                                      16.8    9.4      9.4
   VDD_AO, placed                                       5.78    5.77     5.78
   VDD_DSP, forward 64x64 file's write-clock buffer     16.5    8.3      8.2
   VSS, inverse 128x64 file's write-clock buffer        13.3    8.7      8.7
   ===================================================  ======  =======  =======

The worst paths of both nets now lie almost wholly in M8 and M9 (9.5 of
10.9 mV on VSS, 6.6 of 9.4 mV on VDD_DSP), which this trial leaves
unchanged. After the tree of run 44a the solver's worst VDD_DSP pins
were five leaf clock buffers on the lowest row of the region (12.7 mV
at (216.5, 42.9) um), fed through one rail stack. Their power is that
of run 42's cells of the same names, so the figure is uncertain, but
such a cluster can become the worst pin at sign-off.

The routing cost at global route is given below, against run 43.

.. table:: Routing cost at global route

   ======================  ==========  ==========  =========
   Figure                  Run 43      Run 44a     Change
   ======================  ==========  ==========  =========
   M5 capacity (tracks)    832,396     824,776     -0.9%
   M7 capacity (tracks)    594,125     572,575     -3.6%
   M2 to M4 capacity       1,972,658   1,972,534   -124
   Wire length             575,674 um  567,893 um  -1.4%
   Overflow (gcell edges)  0           1           --
   ======================  ==========  ==========  =========

The timing and clock figures of run 44a missed, as below.

.. table:: Timing of the trial (ps; clocks from the tree stage, SS)

   ==============================  ===========  ===========  ===========
   Figure                          Run 43       Run 44a      Run 44b
   ==============================  ===========  ===========  ===========
   Placed WNS                      +29.1        +27.5        +29.1
   WNS after the tree              +20.9        +6.4         +20.9
   WNS at global route, repaired   +15.7        +4.8         +15.1
   Hold at global route, repaired  +5.3         +6.3         +5.2
   clk_eng latest, skew            262.4, 33.5  267.5, 47.3  262.4, 33.5
   clk_wfm latest, skew            130.0, 4.6   147.6, 5.6   130.0, 4.6
   Overflow at global route        0            1            0
   ==============================  ===========  ===========  ===========

Run 44a missed the clk_wfm target of 130 ps and overflowed one M2 edge
by a track in the FIFO strip (104.3, 17.1 um), on the FIFO's gated
clock nets, and its worst path after the tree was pwr_req into the
sequencer's reset register. All three lie in the always-on strip, far
from every added shape. The new grid changes the routing capacity that
global placement sees, so every cell moved (the median move of each
unit was 0.7 to 3.6 um), as each earlier grid trial did. On run 43's
placement (run 44b) the tree came out identical to run 43's, global
route had no overflow and lost 0.6 ps, and the layout routed with no
router marker. Its final database has +20.4 ps of setup and +11.4 ps
of hold on extracted parasitics (run 43: +21.6 and +11.7 ps) and 1,085
hold cells (1,084).

Sign-off's drop check ran on the routed layout of run 44b, at the same
114.28 mW of workload power as run 43. Its lines were:

.. code-block:: text

   pass drop/VDD_AO: 0.99397 % (at most 2.4), 6.26 mV at u_coef.u_set1.u_macro.clk_clock_buffer (47.25, 156.33)
   pass drop/VDD_DSP: 1.3973 % (at most 2.4), 8.8 mV at u_dsp.u_fwd.u_delay128.u_macro (100.492, 142.752)
   pass drop/VSS: 1.7552 % (at most 2.4), 11.1 mV at u_dsp.u_inv.u_delay128.u_macro (226.972, 142.752)

.. table:: Sign-off drop, run 43 against run 44b

   =======  ================  ================
   Net      Run 43            Run 44b
   =======  ================  ================
   VDD_DSP  2.34% (14.7 mV)   1.40% (8.8 mV)
   VSS      2.36% (14.8 mV)   1.76% (11.1 mV)
   VDD_AO   0.99%             0.99% (6.3 mV)
   =======  ================  ================

Sign-off's routing and DRC checks also passed on that layout (no
router marker, open or short, and no marker of a rule that stock
blocks keep). Its DRC deck ran on 77 of the die's 384 windows of
10 um. Ten of them hold parts of the added M5 and M7 pairs, and none
holds the rail stacks in the top rows, which therefore have no DRC
check of their own yet.

The trial was not adopted, because the placement that the flow builds
on it misses clk_wfm and overflows. The shapes cost little routing
and no timing on an unchanged placement, so they are worth taking
with the next placement that must be closed anyway, or drawn after
placement.

11. Open after this record
==========================

The items below were open at the end of this record. Release 2.1
(runs/release_2_1.rst) closed the clk_wfm target and built and read
back the grade's views, and the bench and constraints were locked again.

- clk_wfm insertion was 132.1 ps at SS against 130 ps. The placed
  layout moved the clk_wfm tree by itself: run 42 met the insertion
  and missed the skew, run 43 the other way round.
- VDD_DSP and VSS pass by under 0.07 points, and the placed cells by
  149. The grid of section 10 gives the margin but moves the
  placement, which must then be closed again for clk_wfm and the FIFO
  strip.
- Not run for the grade: its hand-off views and their read-back, and a
  release run.
