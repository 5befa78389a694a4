.. ====================================================================
.. releases.rst
.. Release history and known weaknesses
.. ====================================================================

================================
Cacique-DEMB Release History
================================

1. Releases
===========

Cacique-DEMB is handed off as one hard block, ``demb``, in two grades
built from the same RTL. Release 3.1.1 is the current one. Level ``demb`` runs clk_eng at 888 ps and
clk_wfm at 1111 ps (1.125 GHz), and level ``demb_fast`` runs them at
800 and 1000 ps (1.25 GHz). The releases are listed below with their
commits, the sign-off runs that made their figures and the run record
of each.

.. table:: Releases

   =======  =============  ================  ===========================  ======================  ====================================
   Release  Commit         Levels            Change                       Runs                    Run record
   =======  =============  ================  ===========================  ======================  ====================================
   1.0      841f6cb        demb              first release                12, 13                  Release 1.0 Sign-off Run
   1.1      c983083        demb              power recovery               16, 17                  Release 1.1 Power Recovery
   1.2      abdea60        demb              spare cells                  23, 24, 25              Release 1.2 Spare Cells
   1.3      79d7204        demb, demb_eco1   metal-only change, bit 21    27, 28                  Release 1.3 Metal-Only Change
   2.0      b970afe        demb              all-layer revision           37, 38                  Release 2.0 Revision
   2.1      23bf78a        demb, demb_fast   1.25 GHz grade               48, 49                  Release 2.1 (Fast Grade and Release)
   2.2      1efd218        demb, demb_fast   fast grade's grid margin     53, 54                  Release 2.2 (Grid Margin of Fast Grade)
   2.2.1    6521568        demb, demb_fast   hand-off checks, documents   55, 56                  Release 2.2.1 (Hand-off Checks)
   3.0      79f3b1a        demb, demb_fast   rounding, new layouts        63                      Release 3.0 (Rounding and New Layouts)
   3.1      f9ffdfa        demb, demb_fast   tone rounding, fast closure  74, 75, 76              Release 3.1 (Tone Rounding and Fast-Grade Closure)
   3.1.1    (section 6.1)  demb, demb_fast   layout rules, whole die      80                      Release 3.1.1 (Layout Rules over the Whole Die)
   =======  =============  ================  ===========================  ======================  ====================================

Each release is rebuilt by ``make signoff`` from a clean checkout of
its commit. Release 1.3 builds both its levels, the base of release 1.2
and the metal-only change ``demb_eco1``. The sign-off command's lock
check compares a checkout with the locked files of the time that it
runs in, so in such a rebuild it passes only against the lock as it
stood at that release. The other checks judge the release's own files.

Every figure that rests on the macros' views (their timing, power and
static drop, and the timing model read back) is an estimate, because
those views are typical only.

2. Release 2.0
==============

Release 2.0 (commit b970afe) folds status beat bit 21, which release
1.3 carried by a metal-only change, into the RTL, the model and the
cases, and rebuilds every layer of level ``demb`` with the ports, pin
shapes, outline and bump map of release 1.3. Its figures are those of
run 37, and run 38 repeated them from a clean checkout of b970afe.
Runs 48 and 49 of release 2.1 rebuilt its final DEF byte for byte
(sha256 c5287518...), so its base-layer digest stays valid for a
metal-only change to the 1.125 GHz part.

2.1 Closure
-----------

The folded sources, built with the flow of release 1.3, read clk_eng at
355.6 ps of insertion against the specification's 350 ps, and the pin
placer moved 75 of the 101 signal pins (run 29). The pins are now
placed from the released shapes, the always-on spare flops are hung on
the tree after it is built, hold is repaired on extracted parasitics
after routing, and each scan input has an HB3xp67 beside its buffer.
With the tree, hold and scan-input fixes together (runs 34 and 35)
every target was met but one: clk_wfm read 138.0 ps against release
1.3's 127.4 ps. A step after the tree now takes out or sizes one
clk_wfm buffer at a time, and run 37 read 119.0 ps. From its second
round the marker ECO also reroutes the nets on pins near each marker,
which cleared two read pins of a register file that met in one
end-of-line keep-out on M5. The run records Release 2.0 Revision,
Release 2.0 Clock Tree Balance, Release 2.0 Hold Repair and Scan Input
Hold With an Ideal Driver describe each fix.

2.2 Results
-----------

Each target of release 2.0 is given below against its figure from run
37, with the check that judges it.

.. list-table:: Release 2.0 against its targets
   :header-rows: 1
   :widths: 22 26 26 16 10

   * - Target
     - Bound
     - Run 37
     - Judged by
     - State
   * - clk_eng 1.125 GHz, clk_wfm 900 MHz, shift 100 MHz
     - setup at least +20 ps, hold at least +3 ps, every mode and corner
     - setup +39.9 ps (func, SS), hold +9.6 ps (FF)
     - signoff slack, goals
     - met
   * - Port budgets 355, 555, 445 ps
     - SDC no easier than the specification
     - sdc 30 of 30, port skew 18.7 ps
     - signoff sdc, clocks, goals
     - met
   * - Throughput 384 per 512 cycles
     - bench_samples_per_kcycle at least 750
     - 750
     - signoff bench (workload run)
     - met
   * - Static IR 3% at 1.25 times the power
     - ir_drop_pct at most 2.4, VSS at most 2.26
     - VDD_DSP 2.17%, VSS 2.2525%, VDD_AO 0.95%
     - signoff ir
     - met (estimate)
   * - Power at the workload (SS)
     - at most 104.51 mW
     - 104.16 mW (clock 6.79 mW)
     - signoff power, goal
     - met (estimate)
   * - Placed cells
     - at most 73,091
     - 71,103, of them 843 spares and 1,460 hold cells
     - signoff placed_cells, goal
     - met
   * - Cell area
     - at most 12,728 um2
     - 12,559 um2
     - signoff cell_area_um2, goal
     - met
   * - Signals on M1 to M7
     - routing top layer M7
     - 0 router violations
     - signoff routing
     - met
   * - clk_eng insertion and skew (SS)
     - 350 ps and 80 ps, release 2.0: 310 ps and 50 ps
     - 292.6 ps, 44.5 ps (FF 190.7, 33.4)
     - make check-clocks
     - met
   * - clk_wfm insertion and skew (SS)
     - no worse than release 1.3 (127.4 ps, 3.5 ps)
     - 119.0 ps, 3.2 ps
     - make check-clocks
     - met
   * - Hold cells
     - at most 2,000
     - 1,460
     - make check-hold-cells
     - met
   * - Scan-input hold, ideal driver
     - at least +3 ps at SS and FF
     - +55.4 ps, +19.9 ps
     - make check-scan-inputs, views-check
     - met
   * - Pins, outline and bump map of release 1.3
     - equal
     - 0 of 101 pins differ, outline and bump map unchanged
     - make check-pins, signoff goals (die area)
     - met
   * - Utilization 54% at RTL freeze
     - own floorplan check, spares left out
     - 52.51% (placed layout), the rule is the frozen outline
     - make check-floorplan
     - met (specification, section 7.1)
   * - Spare cluster within 20 um of each always-on unit
     - own floorplan check
     - at most 15.8 um
     - make check-floorplan
     - met
   * - SLVT at most 35% of cells
     - own SLVT check
     - 1.99%
     - make check-slvt
     - met
   * - Coefficient read at most five gates
     - own gate count
     - 5 (4 out, 1 back)
     - make check-coef-read
     - met
   * - Scan shift through every chain
     - own scan simulation
     - 12 chains, 0 mismatches
     - make netsim-scan
     - met
   * - No control output unknown after reset
     - own four-state simulation
     - none unknown
     - make netsim-reset
     - met
   * - DSP off: no always-on output or flop unknown, bypass and engine
       exact
     - own four-state simulation, final netlist
     - none unknown, all cases exact, also with the rail lost mid-record
     - make netsim-power and netsim-loss
     - met
   * - Base layers recorded
     - digest of every cell's place, fill included
     - 561,864 cells, check passes, fails with one cell moved
     - make check-base-digest
     - met (run 38)
   * - DRC and LVS
     - no class of error beyond a stock block's
     - pass, pass
     - signoff drc and lvs
     - met
   * - Hand-off views read back
     - model within 5 ps of the block
     - every corner passes, scan-input hold arcs at least +19.9 ps
     - make views-check
     - met (estimate)
   * - About 54,000 placed cells
     - requirements
     - 63,113 synthesized, 71,103 placed
     - signoff synth_cells, placed_cells
     - not met, 1.3 times (section 8.1)

3. Release 2.1
==============

Release 2.1 is commit 23bf78a, made on 2026-12-25. It holds both
grades, and both were signed off. ``make signoff SIGNOFF_FLAGS=--record
TOOL_THREADS=8`` from a clean checkout of commit c876722 (run 48,
102 min) ended ``SIGNOFF PASS demb`` and ``SIGNOFF PASS demb_fast``,
each with 28 checks in func, bypass and shift at every corner. Every
own check of both levels passed on the same final layouts: clock,
SLVT, coefficient read, hold cells, scan-input hold, floorplan, pins,
the scan shift, reset, power-cycle and rail-loss simulations on each
final netlist, the hand-off views of both levels built and read back,
the fast grade's LEF against release 2.0's, and level ``demb``'s base
layers.

Commit 23bf78a adds run 48's recorded figures and pictures. ``make
signoff SIGNOFF_FLAGS=--release TOOL_THREADS=8`` from a clean checkout
of it (run 49, 89 min) ended ``SIGNOFF PASS demb`` and ``SIGNOFF PASS
demb_fast`` with 29 checks each, marked release and the record check
among them, with the same final DEF of each level, and every own check
passed again. The pending list was empty, and the lock, which holds
the testbench and every constraints file of both grades again, passed.
CI passed in 10.2 min at c02e888 and in 12.6 min at c876722.

The fast grade has the same RTL, ports, pin shapes, outline, bump map,
UPF and spare set as level ``demb``, and its own clocks, Vt use,
placement density, grid below M8 and repair margins
(``flow/levels/demb_fast.tcl``). Its hand-off views carry the grade in
their names and the cell ``demb``, so the slot takes either grade
(Cacique-DEMB Integration Notes, section 13). Level ``demb`` is
release 2.0 unchanged.

3.1 Closure of the fast grade
-----------------------------

Synthesis at 800 ps gave 68,288 cells, with more LVT cells in the
twiddle products and the mode matrix. Placed timing met at SS with no
SLVT outside the clock tree, so no path class failed and the RTL did
not change (runs 39 and 41).

One M2 edge of the mode matrix overflowed after the tree. The grade is
therefore placed at density 0.58 with a site of padding beside the
mode matrix (runs 39a to 39f).

VSS failed static IR at 2.45% in the first whole sign-off (run 42).
M6 straps of 0.416 um below M8 brought it to 2.36% (runs 42a to 42c).

clk_wfm read 132.1 ps against 130 ps in run 43. The read gate's branch
and the ungated branches ended within 1 ps of each other, so the step
that shortens the tree found no single move. At this grade the step
also takes moves that lower the mean arrival and sizes the read gate,
which gave 124.5 ps (runs 45 and 48).

The run records Fast Grade Trial and First Full Pass (1.25 GHz) and
Release 2.1 (Fast Grade and Release) give the paths, trials and
figures.

3.2 Results
-----------

The figures of both levels in release 2.1 are compared below, from
runs 37 and 48.

.. table:: Release 2.0 against the fast grade of release 2.1

   ======================================  ==================  =====================
   Figure                                  2.0 (``demb``)      2.1 (``demb_fast``)
   ======================================  ==================  =====================
   clk_eng / clk_wfm period                888 / 1111 ps       800 / 1000 ps
   synthesized cells                       63,113              68,288
   placed cells                            71,103              74,853
   cell area                               12,559 um2          12,887 um2
   setup, worst of every mode (SS)         +39.9 ps            +28.4 ps (func)
   hold, worst of every mode (FF)          +9.6 ps             +8.8 ps (bypass)
   power at the workload (SS)              104.16 mW           114.16 mW
   IR VDD_DSP / VSS / VDD_AO               2.17 / 2.2525 /     2.33 / 2.36 /
                                           0.95%               0.99%
   clk_eng insertion, skew (SS)            292.6, 44.5 ps      277.9, 36.2 ps
   port skew at clk_eng                    18.7 ps             15.7 ps
   clk_wfm insertion, skew (SS)            119.0, 3.2 ps       124.5, 5.3 ps
   hold cells                              1,460               1,047
   scan-input hold, ideal driver (SS/FF)   +55.4 / +19.9 ps    +56.6 / +14.0 ps
   SLVT share                              1.99%               2.44%
   coefficient read                        5 cells             3 cells
   utilization (spares out)                52.51%              53.37%
   throughput                              750                 750
   ======================================  ==================  =====================

The grade's targets are the locked limits of ``demb_fast``, its goals
and the project's own bounds (specification, section 10). Each is given
below against its figure from run 48.

.. list-table:: Fast grade of release 2.1 against its targets
   :header-rows: 1
   :widths: 22 18 28 22 10

   * - Target
     - Bound
     - Run 48
     - Judged by
     - State
   * - Setup, every mode and corner
     - at least +20 ps
     - +28.4 ps (func, SS)
     - signoff slack, goals
     - met
   * - Hold, every mode and corner
     - at least +3 ps
     - +8.8 ps (bypass, FF)
     - signoff slack, goals
     - met
   * - Port budgets 355, 555, 445 ps at 800 / 1000 ps
     - SDC no easier
     - sdc 30 of 30, port skew 15.7 ps
     - signoff sdc, clocks, goals
     - met
   * - Throughput
     - at least 750
     - 750 (workload at clk_wfm 1.0 ns)
     - signoff bench
     - met
   * - Power at the workload (SS)
     - at most 120 mW
     - 114.16 mW
     - signoff power, goal
     - met (estimate)
   * - Placed cells
     - at most 75,000
     - 74,853
     - signoff goal
     - met
   * - Cell area
     - at most 13,000 um2
     - 12,887 um2
     - signoff goal
     - met
   * - Static IR, every net
     - at most 2.4%
     - VDD_DSP 2.33%, VSS 2.36%, VDD_AO 0.99%
     - signoff ir
     - met (estimate)
   * - clk_eng insertion and skew, SS
     - at most 310 ps and 50 ps
     - 277.9 ps, 36.2 ps (FF 185.4, 29.8)
     - make check-clocks
     - met
   * - clk_wfm insertion and skew, SS
     - at most 130 ps and 10 ps
     - 124.5 ps, 5.3 ps (FF 84.4, 3.3)
     - make check-clocks
     - met
   * - Hold cells
     - at most 2,000
     - 1,047
     - make check-hold-cells
     - met
   * - Scan-input hold, ideal driver
     - at least +3 ps at SS and FF
     - +56.6 ps, +14.0 ps
     - make check-scan-inputs
     - met
   * - SLVT share
     - at most 35%
     - 2.44%
     - make check-slvt
     - met
   * - Coefficient read
     - at most five cells
     - 3
     - make check-coef-read
     - met
   * - Utilization, spares left out
     - at most 54%
     - 53.37%
     - make check-floorplan
     - met
   * - Pins, outline, bump map, spares
     - as release 2.0
     - 0 of 101 pins differ, LEF outline, pins and M8/M9 supply pins
       equal
     - make check-pins, views-compare-lef
     - met
   * - Scan shift, reset, power cycle, rail loss
     - pass on the final netlist
     - pass
     - make netsim
     - met
   * - Hand-off views read back
     - model within 5 ps of the block
     - within 0.56 ps at every corner
     - make views-check
     - met (estimate)
   * - DRC and LVS
     - no class beyond a stock block's
     - pass, pass, 0 router violations
     - signoff drc, lvs, routing
     - met

4. Release 2.2
==============

Release 2.2 reinforces the fast grade's grid below M8, where release
2.1's drop passed the 2.4% limit by 0.07 points on VDD_DSP and 0.04
points on VSS. A stage after the clock tree adds a second M5 pair over
the four FFT register files, a second M7 pair over every DSP macro and
a rail stack at each macro clock buffer that had none within 1.5 um,
so the floorplan, placement and tree of release 2.1 are kept. The fast
grade's base layers are recorded in ``signoff/demb_fast_base.digest``.
Level ``demb`` is release 2.0 byte for byte.

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` from a clean
checkout of commit fad7c24 (run 53, 80 min) ended ``SIGNOFF PASS
demb`` and ``SIGNOFF PASS demb_fast``, each with 28 checks in func,
bypass and shift at every corner, and every own check of both levels
passed on the same final layouts, the fast grade's drop per net and
both base digests among them. The release commit records run 53's
figures and is the release commit, 1efd218. ``make signoff
SIGNOFF_FLAGS=--release TOOL_THREADS=8`` from a clean checkout of it
(run 54, 63 min) ended ``SIGNOFF PASS demb`` and ``SIGNOFF PASS
demb_fast`` with 29 checks each, marked release and the record check
among them, with the same final DEF of each level, and every own check
passed again. The pending list was empty and the lock passed. CI
passed in 10.2 min at 1efd218.

4.1 Results
-----------

The fast grade's figures before and after the grid margin are given
below, from runs 48 and 53.

.. table:: Fast grade, release 2.1 against release 2.2

   ======================================  =====================  =====================
   Figure                                  2.1 (run 48)           2.2 (run 53)
   ======================================  =====================  =====================
   IR VDD_DSP (goal 2.0%)                  2.33%                  1.45%
   IR VSS (goal 2.0%)                      2.36%                  1.81%
   IR VDD_AO (goal 1.2%)                   0.99%                  0.64%
   setup, worst of every mode (SS)         +28.4 ps (func)        +28.3 ps (func)
   hold, worst of every mode (FF)          +8.8 ps (bypass)       +9.1 ps (bypass)
   power at the workload (SS)              114.16 mW              114.16 mW
   placed cells                            74,853                 74,860
   cell area                               12,887 um2             12,887 um2
   clk_eng insertion, skew (SS)            277.9, 36.2 ps         278.0, 35.7 ps
   port skew at clk_eng                    15.7 ps                15.7 ps
   clk_wfm insertion, skew (SS)            124.5, 5.3 ps          125.0, 5.3 ps
   hold cells                              1,047                  1,054
   scan-input hold, ideal driver (SS/FF)   +56.6 / +14.0 ps       +55.9 / +13.9 ps
   SLVT share                              2.44%                  2.44%
   coefficient read                        3 cells                3 cells
   utilization (spares out)                53.37%                 53.37%
   global route overflow, router markers   0, 0                   0, 0
   ======================================  =====================  =====================

The run record Release 2.2 (Grid Margin of Fast Grade) gives the stage,
the ways that failed, the routing cost, the drop per net with its worst
pin and the DRC windows that held the new shapes.

4.2 Release 2.2.1
-----------------

Release 2.2.1 changes neither layout. It adds two own checks to
``make signoff`` and brings the documents to the released figures.
Level ``demb``'s drop per net is now held by an own check as the fast
grade's is, at 2.4% on VDD_DSP and VDD_AO and 2.26% on VSS, and the LEF
of each level is compared with a committed abstract of release 2.0
(``signoff/release_2_0.abstract``) instead of the LEF that level
``demb`` builds in the same run. The grid margin stage is not run at
level ``demb`` (review items R-70 to R-72).

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8`` from a clean
checkout of commit a05d1d9 (run 55, 64 min) ended ``SIGNOFF PASS demb``
and ``SIGNOFF PASS demb_fast`` with 28 checks each. Both final DEFs are
release 2.2's byte for byte (level ``demb`` c5287518..., level
``demb_fast`` 68c72139...), the recorded sign-off figures did not
change, and every own check of both levels passed, the new ones among
them, each also failing on its copy as it must. The results of the new
checks are given below.

.. table:: New own checks, run 55

   ===========  ==============================  ==============================  ===================
   Level        Drop VDD_DSP / VSS / VDD_AO     LEF against release 2.0         Failing copies
   ===========  ==============================  ==============================  ===================
   demb         2.17 / 2.2525 / 0.95%           equal (101 signal, 3 supply)    both fail
                (bounds 2.4 / 2.26 / 2.4)
   demb_fast    1.45 / 1.81 / 0.64%             equal (101 signal, 3 supply)    both fail
                (bounds 2.0 / 2.0 / 1.2)
   ===========  ==============================  ==============================  ===================

The specification's static drop section now gives both released
layouts' drop per net, bump currents and maps, whose scale is printed
in mV. The bump currents come from the flow's own grid solve, which now
runs on the open layout tool because the layout tool's own drop
analysis read VDD_DSP 36% and VDD_AO 44% above sign-off on the same
inputs. The run record Release 2.2.1 (Hand-off Checks) gives the
details.

The release commit records run 55 and is 6521568. ``make signoff
SIGNOFF_FLAGS=--release TOOL_THREADS=8`` from a clean checkout of it
(run 56, 69 min) ended ``SIGNOFF PASS demb`` and ``SIGNOFF PASS
demb_fast`` with 29 checks each, marked release and the record check
among them, with the same final DEFs, and every own check passed again
with the same figures. CI passed in 9.5 min at 6521568.

5. Release 3.0
==============

Release 3.0 changes the RTL's rounding and lays out both levels again.
The forward FFT's halves, the separator's halves and the mode matrix's
rnd13 round ties to even. The halves' bias had collected at frame
position 0, and a coefficient response with a tap at +64 samples moved
it to position 64, the first kept one. Power and static drop are taken
over sustained de-embedding, segments 8 to 56 of the workload record,
as the requirements word the drop condition. The hand-off UPF is
written from each level's final layout against the flat netlist's
names and loaded onto it by an own check, and the placement stage
fails when its slack is below the level's limit. Level ``demb`` now
takes the grid margin stage too, and both levels trim the clk_wfm tree
on extracted wires in the hold stage. Level ``demb``'s power goal is
taken to the window by the ratio of the two readings of one layout
(107.55 mW). The design review items R-73 to R-79 cover the plan and
its runs.

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=7`` from a clean
checkout of commit ac98119 (run 63, 92 min) rebuilt the final DEFs of
runs 59 and 61 byte for byte and ended with the lines below.

.. code-block:: text

   SIGNOFF PASS demb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN demb_fast (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check of level ``demb`` passed, each new one also failing on
its copy. At level ``demb_fast`` every own check passed but the clock
check, which reads 137.3 ps of clk_wfm insertion against the level's
130 ps. The figures of both levels are in the README, and the run
record Release 3.0 (Rounding and New Layouts) gives the runs and their
causes.

.. table:: Release 2.2.1 against release 3.0

   ==============================  ================  ================  ================  ================
   Figure                          demb, run 55      demb, run 63      fast, run 55      fast, run 63
   ==============================  ================  ================  ================  ================
   Power (mW)                      104.16 (run)      107.06 (window)   114.16 (run)      118.10 (window)
   Drop VDD_DSP / VSS / VDD_AO     2.17/2.25/0.95%   1.41/1.71/0.52%   1.45/1.81/0.64%   1.61/1.77/0.55%
   Setup slack (ps)                +39.9             +39.1             +28.3             +17.2
   Port skew (ps)                  18.7              19.7              15.7              25.2
   clk_wfm insertion (ps)          119.0             125.4             125.0             137.3
   Placed cells                    71,103            70,245            74,860            74,229
   Cell area (um2)                 12,559            12,480            12,887            12,889
   ==============================  ================  ================  ================  ================

Power in release 2.2.1 was taken over the whole workload run, and in
release 3.0 over the sustained window.

6. Release 3.1
==============

Release 3.1 changes the arithmetic at two roundings and lays out both
levels again. On a record of tones through a set with a tap at +64
samples, the separator's halves and the forward FFT's last stage,
rounding ties to even, followed the values of the tone's small bins,
and their error gathered at frame position 64 (89 codes rms and up to
300 codes on case ``tone64``, against about 21 elsewhere). The
separator now passes its exact 17-bit sums, the mode matrix rounds each
part once (rnd14e), and the last forward stage sends each tie to even or
to odd by a dither sequence over the frame positions. Position 64 of
the case now reads 23.1 codes rms (specification, section 2.10).

The layouts take the fast grade's three misses of release 3.0 at their
cause. The tree stage brings the registers on port paths to the mean
arrival over every register of the clock, and the placement stage moves
the clk_wfm registers to within 60 um of their pin. The fast grade's
leaves aim at an eased slew, because the new placement spread the
FIFO's storage words and the tree had put 1,233 buffers behind their
gates. The route stage holds the scan enable tree through timing
repair, and level ``demb`` takes slower spare taps and a site of
padding at the mode matrix. The design review items R-80 to R-89 cover
the plan and its runs.

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=7`` from a clean
checkout of commit 984a0ee (run 74, 124 min) rebuilt the
final DEFs of the working-tree run 73 byte for byte and ended with the
lines below.

.. code-block:: text

   SIGNOFF PASS demb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS demb_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check of level ``demb`` passed, and each failing copy failed.
At level ``demb_fast`` the four-state power-cycle simulation on the
final netlist and its copy with the DSP clock left on had no result of
the first DSP record after 43 minutes and were stopped, because the
simulator slowed to about ten cycles a minute at a point that changed
from run to run. An open simulator now runs the power bench at that
level (Implementation Tools, section 7). ``make signoff
SIGNOFF_FLAGS=--record TOOL_THREADS=7`` from a clean checkout of commit
f42998a (run 75) rebuilt run 74's final DEFs byte for byte, ended
``SIGNOFF PASS`` at both levels, and every own check of both levels
passed, so release 3.1 signs off both levels. Its ``--release`` repeat
from commit f9ffdfa (run 76) ended ``SIGNOFF PASS`` at both levels with
29 checks each, on the same final DEFs, and every own check passed
again. The figures of both
levels are in the README,
and the run record Release 3.1 (Tone Rounding and Fast-Grade Closure)
gives the runs and their causes.

.. table:: Release 3.0 against release 3.1

   ==============================  ================  ================  ================  ================
   Figure                          demb, run 63      demb, run 74      fast, run 63      fast, run 74
   ==============================  ================  ================  ================  ================
   Power (mW)                      107.06            107.29            118.10            118.07
   Drop VDD_DSP / VSS / VDD_AO     1.41/1.71/0.52%   1.41/1.71/0.47%   1.61/1.77/0.55%   1.46/1.81/0.81%
   Setup slack (ps)                +39.1             +27.6             +17.2             +24.3
   Port skew (ps)                  19.7              9.3               25.2              12.1
   clk_eng skew, own check (ps)    49.1              42.1              39.2              31.0
   clk_wfm insertion (ps)          125.4             102.8             137.3             82.6
   Placed cells                    70,245            71,196            74,229            74,718
   Cell area (um2)                 12,480            12,583            12,889            12,976
   ==============================  ================  ================  ================  ================

6.1 Release 3.1.1
-----------------

Release 3.1.1 mends two faults of release 3.1's final layouts that
sign-off's DRC does not show, and routes both levels again. At level
``demb`` a VSS strap on M5 that the grid builder had trimmed to 24 nm
between two macros gave its top cut no enclosure (V5.M5.EN.1 at
(106.956, 156.573) um), in a place that sign-off's 77 windows of the
die's 384 hold only at ``--seed 132``. At both levels the rail stacks'
34 nm tall M3 pads stood 20 nm from wires on the next track, against
the kit's 25 nm from a short edge to a long one (M3.S.2), which the
flow's layout deck does not measure: 2,510 gaps at level ``demb`` and
2,730 at the fast grade.

The route stage now draws, after global routing and its repair, every
supply strap that is too narrow to enclose its cuts 11 nm past its last
cut, and a routing blockage 7 nm wider than each stack pad on M3
(R-90 to R-92). The RTL, netlists, floorplan, placement and clock tree
are release 3.1's. Two own checks measure those rules on the whole die
at each level, with failing copies (section 7), and the deck's other
rules stay limited to sign-off's windows (section 9.2).

``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=7`` from a clean
checkout of commit 85fde63 (run 80) rebuilt the final DEFs of the
working-tree run 79 byte for byte and ended ``SIGNOFF PASS`` at both
levels with 28 checks each, and every own check of both levels passed,
so release 3.1.1 signs off both levels. No ``--release`` repeat was
made. Setup moved by +1.0 ps at level ``demb`` and by -0.3 ps at the
fast grade, and the fast grade places 74,710 cells (figures in the
README, runs in the run record Release 3.1.1 (Layout Rules over the
Whole Die)).

7. Release runs
===============

CI runs ``make ci`` with an empty home folder: the model's self-check
and case check, ``signoff run --only lock,design,bench,coverage,mutants``
on level ``demb`` and ``--only lock,design,bench`` on level
``demb_fast``, then for each level the flow through placement (which
fails on an unconstrained endpoint, an unmatched constraint, an illegal
macro or an unconnected supply), the floorplan rules check with its two
failing copies (a mirrored macro, and the always-on spares moved into a
corner), the pin check with its copy of one moved pin, equivalence of
the placed netlist with the RTL, and ``signoff run --early`` on the
placed layout.

``make signoff`` first builds every level's layout side by side, each
stage on its pinned thread count. It then runs, for each level, the
sign-off command and the project's own checks of what the command does
not measure: the floorplan rules, the pins against release 1.3's, clock
insertion and skew over every sink with the macro clock pins against
the level's targets, the SLVT share, the coefficient read's gate count,
the hold cell count, scan-input hold with an ideal driver, the scan
shift, reset, power-cycle and rail-loss simulations on the final
netlist (the power benches of the fast grade in an open simulator), and
the hand-off views built and read back at the level's
clocks, the final layout against the level's recorded base layers, the
LEF against the committed abstract of release 2.0
(``signoff/release_2_0.abstract``, ``make views-compare-lef``), the UPF
loaded onto the final netlist (``make check-upf``), and the drop of
each net against the level's own bound, read from the sign-off report
(``make check-drop``), and over the whole die of the final GDS the
spacing at short metal edges (``make check-short-gaps``) and the cut
enclosure from V3 to V7 (``make check-cut-enclosure``). The placement
stage itself fails when its slack at SS is below the level's limit.

The pin, hold-cell, scan-input and base-layer checks and the netlist
simulations also run on copies made to fail them: a moved pin, three
times the hold cells, the scan delay cells taken out, one cell moved,
netlist fault copies, a timing model with a 3% slower arc, a LEF
with one pin moved, a UPF with one element renamed and one with the
wrong isolation signal, a sign-off report without the VSS line, a GDS
with one M3 pad 20 nm beside a wire, and a GDS with one bare V5 cut. The floorplan check's failing copies run in CI,
and a 53% bound, run by hand, failed the fast grade's utilization check
once. The failing copies of the clock, SLVT and coefficient-read checks
are targets of their own (``check-clocks-negative``,
``check-slvt-negative``, ``check-coef-read-negative``).

The release runs up to release 2.2.1 used ``TOOL_THREADS=8``, and
releases 3.0, 3.1 and 3.1.1 used 7, as did every run that made their layouts. Run 36,
built partly with 4 and 6 threads, gave sign-off figures equal to run
37's.
``SIGNOFF_FLAGS=--record`` renews the recorded sign-off figures, and
``SIGNOFF_FLAGS=--release`` applies the release bars. Each level is the
whole block, flat, one per clock grade, so no flat-timing script across
levels is needed.

8. Spare cells
==============

The spares stand in 37 clusters of regular-Vt cells, each with its own
tie cell. Fifteen are on VDD_DSP, over a grid in the DSP fence, and 22
on VDD_AO, over a grid in the strip, in the column, and at the
tracker's record queue (two), its output multiplexer (two), the FIFO
write port and its read side (specification, section 12). An
always-on cluster holds two flops, two NAND2, a NAND3, a NAND4, two
NOR2, a NOR3, a NOR4, an AOI21, four AOI22, an OAI21, two OAI22, three
inverters, an XNOR2 and a buffer. A DSP cluster holds the same mix with
two AOI22 and two inverters.

Unused spares keep their inputs tied low and their outputs open, and
the 74 flops are clocked sinks of the tree on no scan chain. All 843
are free in release 3.1.1. The spare map below marks them in red on
level ``demb``'s final layout (``make picture``), and the places of
every cell of each level are recorded in ``signoff/demb_base.digest``
and ``signoff/demb_fast_base.digest`` for the next metal-only change.

.. figure:: ../runs/img/spares.png

   Spare cells on level ``demb``'s final layout of release 3.1.1 (runs 79 and 80)

9. Open items and known weaknesses
==================================

Both levels are signed off in release 3.1.1 (run 80). The items below
are what remains, each with its cause.

9.1 Unmet targets
-----------------

1. The requirements name about 54,000 placed cells. Level ``demb``
   synthesizes to 64,878 cells and places 71,195, 1.3 times that
   figure, and the fast grade synthesizes to 68,268 and places 74,710
   (run 80). Only the 512-point transform reaches the throughput goal,
   and the design stays within the specification's limit of 108,000
   cells (run record First Synthesis: Cell Count and FFT Length,
   section 2).

9.2 Open items
--------------

1. Sign-off's DRC runs the flow's layout deck on 77 of the die's 384
   windows of 10 um, and the deck has no rule for spacing at short
   metal edges or for cut enclosure by the metal above (pending rows
   ``demb_drc_windows`` and ``demb_fast_drc_windows``, reason 'tool:').
   The own checks ``check-short-gaps`` and ``check-cut-enclosure``
   measure those rules over the whole die and stand in. The deck's
   other rules are not run outside the windows (run record Release
   3.1.1 (Layout Rules over the Whole Die)).
2. The flow's own grid solve reads within 3% of sign-off, and that
   remainder was not traced. Run on the layout tool's own drop
   analysis it read VDD_DSP 36% and VDD_AO 44% above sign-off on the
   same inputs (Implementation Tools, section 5).
3. Through the fixture set a record of two pairs exceeds the model's
   error limit at 4 of the seed offsets 0 to 39, with up to 186 codes
   (specification, section 2.10).
4. Level ``demb``'s power is 107.30 mW against its goal of 107.55 mW,
   and the fast grade's cell area 12,976 um2 against 13,000 um2 (run
   80). Small changes of the flow moved the fast grade's repairs by up
   to 860 cells and 67 um2 (runs 70 to 72), so a later layout may miss
   either.

9.3 Known weaknesses
--------------------

The runs and their analysis found the weaknesses below.

1. The clk_wfm tree step judges on placement estimates, and routing
   moved its sinks apart by about 3 ps more (R-78). The trim after
   routing resizes cells on the extracted wires and routes them again,
   so its own result is judged once more only by the final check.
2. Both grades' timing models rest on typical-only macro views, so
   their read-back is an estimate.
3. Four mutants survive in run 80 (28 of 30 caught, and 18 of 20 in
   control logic), the same as in runs 37, 63 and 74: a stuck power-sequencer state
   bit that keeps the DSP clock running while off, an inverted write
   clock of a delay macro, an inverted segmenter half toggle, and the
   decoder's reject flag reset to 1. None can be seen at the ports, by
   the arguments in the run record Release 1.3 Metal-Only Change,
   section 5, and by side-by-side random runs of two million cycles,
   but not by proof. The netlist power bench checks the stopped DSP
   clock.
4. The testbench checks status bit 21 against each record's header in
   every run but the three reset runs. There a clk_wfm reset drops
   status beats inside the FIFO, so bit 21 is compared with the model's
   expected words only.
5. The routed hold stage times func and shift only, because three
   modes in one session timed bypass at FF with the slow libraries.
   Sign-off reads bypass hold at +11.1 ps at level ``demb`` and
   +9.7 ps at the fast grade (run 80).
6. The always-on spare flops are hung on the tree by the flow, not
   balanced by the tree builder, and spare clusters get a clock buffer
   of their own for it.
7. Router pin access at the register-file macros depends on the
   placement. The marker ECO reroutes the marked nets' neighbours,
   which cleared the one case seen, but it cannot steer a net off a
   failing access point.
8. The port arcs of the timing models moved with each new tree, so
   views of an earlier release are not valid for release 3.1. The
   ideal-driver input hold rests on the flow's extraction, since
   sign-off times ports only with the specification's driver.
9. Sign-off's rtl check rests part of its compare points (the twiddle
   products) on random cycles, as in release 1.3.
10. The DSP path resolves about 9 of the 12 input bits (specification,
    section 2.10), and the always-on region is placed at about a third
    of its area because of the coefficient macro column.
11. Level ``demb``'s power goal rests on one layout's ratio of window to
    whole-run power (1.0291, run 57), not on a reading of release 1.3
    at the window.
12. The port register step of the tree stage judges on placement
    estimates, and routing moves those registers by a few ps. Sign-off
    reads the port skew on the routed layout only.
13. The new netlist's placement spread each of the FIFO's storage words
    over about twice the area of earlier placements of the same FIFO.
    Why it did was not traced, and the fast grade's eased leaf slew
    takes up the extra clock buffers that it caused.
14. At the fast grade the power bench runs in an open simulator, because
    the project's simulator slowed on it at varying cycles, and that
    cause was not found. The open simulator took a case statement on a
    string wrongly, which only the cross-check of counts showed, so the
    bench's other constructs rest on the agreement of both simulators'
    counts at level ``demb`` (Implementation Tools, section 7).
