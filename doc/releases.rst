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
built from the same RTL. Level ``demb`` runs clk_eng at 888 ps and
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
     - not met, 1.3 times (section 7.1)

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

5. Release runs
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
netlist, and the hand-off views built and read back at the level's
clocks, the final layout against the level's recorded base layers, the
LEF against the committed abstract of release 2.0
(``signoff/release_2_0.abstract``, ``make views-compare-lef``), and the
drop of each net against the level's own bound, read from the sign-off
report (``make check-drop``).

The pin, hold-cell, scan-input and base-layer checks and the netlist
simulations also run on copies made to fail them: a moved pin, three
times the hold cells, the scan delay cells taken out, one cell moved,
netlist fault copies, a timing model with a 3% slower arc, a LEF
with one pin moved and a sign-off report without the VSS line. The floorplan check's failing copies run in CI,
and a 53% bound, run by hand, failed the fast grade's utilization check
once. The failing copies of the clock, SLVT and coefficient-read checks
are targets of their own (``check-clocks-negative``,
``check-slvt-negative``, ``check-coef-read-negative``).

The release runs used ``TOOL_THREADS=8``. Run 36, built partly with 4
and 6 threads, gave sign-off figures equal to run 37's.
``SIGNOFF_FLAGS=--record`` renews the recorded sign-off figures, and
``SIGNOFF_FLAGS=--release`` applies the release bars. Each level is the
whole block, flat, one per clock grade, so no flat-timing script across
levels is needed.

6. Spare cells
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
are free in release 2.0, since the change of release 1.3 is in the
RTL. The spare map below marks them in red on the final layout
(``make picture``), and their places are recorded in
``signoff/demb_base.digest`` for the next metal-only change.

.. figure:: ../runs/img/spares.png

   Spare cells on the final layout of release 2.0

7. Open items and known weaknesses
==================================

The pending list is empty, and no locked target or goal is missed.
The items below are what remains, each with its cause.

7.1 Unmet target
----------------

1. The requirements name about 54,000 placed cells. Level ``demb``
   synthesizes to 63,113 cells and places 71,103, 1.3 times that
   figure, and the fast grade synthesizes to 68,288 and places 74,860.
   Only the 512-point transform reaches the throughput goal, and the
   design stays within the specification's limit of 108,000 cells (run
   record First Synthesis: Cell Count and FFT Length, section 2).

7.2 Open items
--------------

1. The fast grade's VSS drop is 1.81%, 0.19 points under its 2.0%
   goal (VDD_DSP 1.45%). Its worst pin is a read-clock buffer beside
   the inverse FFT's 128x64 file, whose net's rail stack stands within
   1.5 um but ends one rail below the buffer's upper rail (run record
   Release 2.2 (Grid Margin of Fast Grade), section 5).
2. The fast grade's placed cells are 140 under the goal of 75,000, so
   a new placement has little room. The grid margin is drawn after the
   tree for that reason.
3. Sign-off's DRC samples a fifth of the die. Of the 13 new rail-stack
   straps two lay in a drawn window (and passed), so the other 11 rest
   on the grid builder's own via rules (run record Release 2.2 (Grid
   Margin of Fast Grade), section 8).
4. The flow's own grid solve reads within 3% of sign-off on the
   released layouts, and that remainder was not traced. Run on the
   layout tool's own drop analysis, as before release 2.2.1, it read
   VDD_DSP 36% and VDD_AO 44% above sign-off on the same inputs, which
   fits the readings of about 1.5 times sign-off's in earlier records
   (Implementation Tools, section 5).

7.3 Known weaknesses
--------------------

The runs and their analysis found the weaknesses below.

1. At the fast grade the clk_wfm tree meets its target by
   5.0 ps, and the step after the tree judges on placement
   estimates. The read side stands 60 to 140 um from the clk_wfm pin,
   and its root net is routed as a leaf net, partly on M4 (run record
   Release 2.1 (Fast Grade and Release), section 2). The earliest
   clk_wfm sink is a spare flop, within the 10 ps skew target.
2. The fast grade's placed cells stand 140 under the goal, and
   the setup repairs after the tree added 42 buffers when the clk_wfm
   tree changed (run record Release 2.1 (Fast Grade and Release),
   section 3).
3. The fast grade's views read back within 0.57 ps of the
   block, but its model, like release 2.0's, rests on typical-only
   macro views.
4. Four mutants survive in run 37 (28 of 30 caught, and 18 of 20 in
   control logic with one more proved equivalent): a stuck
   power-sequencer state bit that keeps the DSP clock running while
   off, an inverted write clock of a delay macro, an inverted segmenter
   half toggle, and the decoder's reject flag reset to 1, which
   sign-off's own proof had settled in run 27 but not in run 37. None
   can be seen at the ports, by the arguments in the run record Release
   1.3 Metal-Only Change, section 5, and by side-by-side random runs of
   two million cycles, but not by proof. The netlist power bench checks
   the stopped DSP clock.
5. The testbench checks status bit 21 against each record's header in
   every run but the three reset runs. There a clk_wfm reset drops
   status beats inside the FIFO, so bit 21 is compared with the model's
   expected words only.
6. VSS passes static IR at 2.2525% in release 2.0, inside the 2.26%
   bound by under 0.01 points, and VDD_DSP rose from 1.80% to 2.17% at
   a macro clock buffer at the top of the core (run record Release 2.0
   Revision, section 4). From release 2.2.1 an own check holds level
   ``demb`` to that bound. The fast grade's grid margin is not drawn
   there, because it would replace release 2.0's base layers.
7. The coefficient read has five cells on the 2.0 placement, which is
   the bound (four on the way out).
8. The routed hold stage times func and shift only, because three
   modes in one session timed bypass at FF with the slow libraries.
   Sign-off reads bypass hold at +10.8 ps.
9. The always-on spare flops are hung on the tree by the flow, not
   balanced by the tree builder, and 16 spare clusters get a clock
   buffer of their own for it.
10. Router pin access at the register-file macros depends on the
    placement. The marker ECO reroutes the marked nets' neighbours,
    which cleared the one case seen, but it cannot steer a net off a
    failing access point.
11. Every port arc of the timing model moved with the tree (up to about
    134 ps on a scan input's hold arc), so a top level timed with the
    1.3 views is not valid for 2.0. The ideal-driver input hold rests
    on the flow's extraction, since sign-off times ports only with the
    specification's driver.
12. Sign-off's rtl check rests part of its compare points (the twiddle
    products) on random cycles, as in release 1.3.
13. In run 37 a make call from another checkout rewrote the stage
    stamps, and the own checks rebuilt the layout once before the
    scan-input check. The rebuilt final DEF equals the signed-off one
    byte for byte (run record Release 2.0 Revision, section 5). Run 38
    started from an empty build folder.
14. The DSP path resolves about 9 of the 12 input bits (specification,
    section 2.10), and the always-on region is placed at about a third
    of its area because of the coefficient macro column.
