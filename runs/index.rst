.. ====================================================================
.. index.rst
.. Table of flow runs
.. ====================================================================

============
Flow Runs
============

Every run of the flow that decided something is listed below, with the
stage that it reached. Slack is at the slow corner (SS) in func mode,
from the layout tool's own timer with estimated parasitics, so it is an
estimate until sign-off extracts the routed layout; the macros' views
are typical only, so every figure that rests on them is an estimate
too. Area is the standard-cell area without macros.

.. table:: Runs

   ====  =======  ==================  =========  ========  =========  =========  =====  ==========  ==================================================
   Run   Commit   Stage reached       WNS (ps)   TNS (ps)  Hold (ps)  Overflow   DRC    Area (um2)  Record
   ====  =======  ==================  =========  ========  =========  =========  =====  ==========  ==================================================
   1     5d3802c  synthesis           -128       -66,837   --         --         --     13,934      synth_size.rst (no clock gates)
   2     6477b09  synthesis           -134       -623,503  --         --         --     10,920      synth_size.rst (clock gates)
   3     dbec1f6  trial route         --         --        --         --         fail   --          dr9_trial_route.rst (rotated)
   4     fb1ea20  placement           +36.2      0         --         0          --     15,360      place_first.rst (run 1 netlist)
   5     fb1ea20  trial route         --         --        --         0          0      --          dr9_trial_route.rst (upright)
   6     ffdc467  placement           +29.6      0         --         0          --     12,640      place_first.rst
   7     c5a9694  final views, GDS    +23.2      0         +7.8       0          0      --          route_first.rst (22:58 placement)
   8     11a6e2c  detailed route      --         --        --         1          143    --          route_first.rst (failing run)
   9     11a6e2c  sign-off subset     +33.0      0         +0.6       0          0      13,610      route_first.rst
   10    2ea3a4e  whole sign-off      +33.0      0         +0.6       0          0      13,706      signoff_first.rst
   11a   trial    detailed route      +16.2      0         +20.0      4          3      --          ir_grid.rst (M5 0.216 um, 2.7 um)
   11b   trial    global route        +16.5      0         +20.0      49         --     --          ir_grid.rst (wide rail stacks)
   11c   trial    detailed route      --         --        --         3          0      --          ir_grid.rst (stacks of two columns)
   11    e9c7238  whole sign-off      +30.5      0         +6.9       0          0      13,864      ir_grid.rst
   11d   trial    ECO stage           +13.7      0         +15.0      0          3      --          ir_grid.rst (M5 every 2.7 um)
   12    80d42fb  whole sign-off      +30.5      0         +6.9       0          0      13,864      release_1_0.rst (clean checkout)
   13    841f6cb  release sign-off    +30.5      0         +6.9       0          0      13,864      release_1_0.rst (--release)
   14    trial    sign-off subset     +32.7      0         +2.6       0          0      12,543      power_recovery.rst (32-bit gates, leaf chains)
   15    trial    sign-off subset     +32.1      0         +11.2      0          0      12,545      power_recovery.rst (SDC after parasitics)
   16    8c9ac19  whole sign-off      +32.1      0         +11.2      0          0      12,545      power_recovery.rst (clean checkout)
   17    c983083  release sign-off    +32.1      0         +11.2      0          0      12,545      power_recovery.rst (--release)
   18    trial    whole sign-off      +29.1      0         +8.8       0          0      12,610      spare_cells.rst (first candidate base)
   18a   trial    spare trial         -23.8      --        +9.7       --         0      --          spare_cells.rst (first mapping)
   19a   trial    global route        --         --        --         1          --     --          spare_cells.rst (5 by 3 DSP grid)
   19b   trial    global route        --         --        --         1          --     --          spare_cells.rst (emptiest place, 4 um)
   20    trial    final views, GDS    +26.7      0         +9.8       0          0      --          spare_cells.rst (emptiest place, 10 um)
   20a   trial    spare trial         +13.2      --        +9.8       --         0      --          spare_cells.rst (one queue cluster)
   20b   trial    clock tree          --         --        --         --         --     --          spare_cells.rst (set 0 tap 15.6 ps off)
   21    trial    final views, GDS    +22.6      0         +6.7       0          0      --          spare_cells.rst (floorplan check miss)
   21b   trial    clock tree          --         --        --         --         --     --          spare_cells.rst (set 0 tap 17.3 ps off)
   22    trial    final views, GDS    +22.0      0         +6.3       0          0      --          spare_cells.rst (joint tap search)
   22a   trial    spare trial         +22.0      --        +6.3       --         0      --          spare_cells.rst (final mapping)
   23    def7c54  whole sign-off      +32.1      0         +6.7       0          0      12,728      spare_cells.rst (clean checkout)
   24    abdea60  release sign-off    +32.1      0         +6.7       0          0      12,728      spare_cells.rst (--release)
   25    abdea60  whole sign-off      +32.1      0         +6.7       0          0      12,728      spare_cells.rst (clean checkout of the release)
   26    be24186  ECO, logic checks   +20.1      0         +6.4       0          0      --          eco_change.rst (change on the working build)
   27    e1cf0c0  whole sign-off      +32.1      0         +7.1       0          0      12,728      eco_change.rst (clean checkout, both levels)
   28    79d7204  release sign-off    +32.1      0         +7.1       0          0      12,728      eco_change.rst (clean checkout, --release, both levels)
   29    ee9517e  final views, GDS    +21.7      0         +10.9      0          0      --          release_2_0.rst (folded sources, flow of 1.3)
   30    1b957a9  final views, GDS    +22.0      0         +8.9       0          0      --          release_2_0.rst (released pins)
   31    e65f794  sign-off subset     +16.1      0         +8.8       0          0      12,364      hold_repair_2_0.rst (trial clone, step 4)
   32    e65f794  sign-off subset     +27.4      0         +9.7       0          0      --          clock_tree_2_0.rst (trial clone)
   33    e65f794  sign-off subset     +29.6      0         +9.3       0          0      --          scan_inputs_2_0.rst (trial clone)
   34    7a1c466  sign-off subset     +27.0      0         +5.0       0          0      --          release_2_0.rst (working tree, three fixes)
   35    7a1c466  whole sign-off      +27.0      0         +5.0       0          0      12,574      release_2_0.rst (clean checkout, clk_wfm miss)
   36    3f66fe5  sign-off subset     +39.9      0         +9.6       0          0      12,559      release_2_0.rst (working tree, clk_wfm step)
   37    3f66fe5  whole sign-off      +39.9      0         +9.6       0          0      12,559      release_2_0.rst (clean checkout, --record)
   38    b970afe  release sign-off    +39.9      0         +9.6       0          0      12,559      release_2_0.rst (clean checkout, --release)
   39    afd498c  detailed route      +14.2      0         +5.6       1          0      --          fast_grade_trial.rst (demb_fast, 2.0 settings)
   39a   trial    detailed route      +13.1      0         +3.1       1          0      --          fast_grade_trial.rst (u_mm padded)
   39b   trial    detailed route      +16.6      0         +2.4       1          0      --          fast_grade_trial.rst (density 0.58)
   39c   trial    detailed route      +14.2      0         +1.4       0          2      --          fast_grade_trial.rst (u_mm and FIFO padded)
   39d   trial    clock tree          +4.4       0         +1.8       --         --     --          fast_grade_trial.rst (u_mm padded 2 sites)
   39e   trial    detailed route      +16.0      0         +0.8       0          0      --          fast_grade_trial.rst (0.58, u_mm padded)
   39f   trial    detailed route      +14.7      0         +0.2       1          0      --          fast_grade_trial.rst (0.60, u_mm padded)
   40    afd498c  final views, GDS    +34.2      0         +11.6      0          0      --          fast_grade_trial.rst (demb rebuilt, same DEF)
   41    b656ea3  final views, GDS    +15.8      0         +12.0      0          0      --          fast_grade_trial.rst (demb_fast)
   42    b656ea3  whole sign-off      +22.4      0         +9.7       0          0      12,876      fast_grade_trial.rst (demb_fast, IR and record)
   42a   trial    detailed route      +14.8      0         +1.3       2          0      --          fast_grade_trial.rst (M7 1.088 um)
   42b   trial    detailed route      +15.7      0         +5.3       0          0      --          fast_grade_trial.rst (M6 0.416 um)
   42c   trial    detailed route      +13.6      0         +0.1       0          0      --          fast_grade_trial.rst (M7 0.816 um)
   42d   trial    clock tree          +18.2      0         +7.4       --         --     --          fast_grade_trial.rst (clk_wfm spares on leaves)
   42e   trial    clock tree          +21.5      0         +7.4       --         --     --          fast_grade_trial.rst (clk_wfm spares by timer)
   42f   trial    detailed route      +33.7      0         +0.4       0          0      --          fast_grade_trial.rst (SLVT repair, 25 ps margin)
   43    c79b461  whole sign-off      +27.2      0         +8.5       0          0      12,903      fast_grade_trial.rst (demb_fast, M6 grid, --record)
   44    c79b461  final views, GDS    +34.2      0         +11.6      0          0      --          fast_grade_trial.rst (demb rebuilt, same DEF)
   44a   trial    global route        +4.8       0         +6.3       1          --     --          fast_grade_trial.rst (M5, M7 pairs and rail stacks)
   44b   trial    sign-off subset     +20.4      0         +11.4      0          0      --          fast_grade_trial.rst (44a's grid on run 43's placement)
   45    31e9d94  final views, GDS    +22.6      0         +11.8      0          0      --          release_2_1.rst (demb_fast, clk_wfm step)
   46    31e9d94  final views, GDS    +34.2      0         +11.6      0          0      --          release_2_1.rst (demb rebuilt, same DEF)
   47    2f35fa2  whole sign-off      +28.4      0         +8.8       0          0      12,887      release_2_1.rst (demb_fast, working tree)
   48    c876722  whole sign-off      +28.4      0         +8.8       0          0      12,887      release_2_1.rst (both levels, clean checkout, --record)
   49    23bf78a  release sign-off    +28.4      0         +8.8       0          0      12,887      release_2_1.rst (both levels, clean checkout, --release)
   50    trial    detailed route      +13.9      0         +5.3       1          0      --          release_2_2.rst (grid margin, first rule)
   51    trial    sign-off subset     +29.3      0         +9.7       0          0      --          release_2_2.rst (grid margin, adopted rule)
   52    472f40f  final views, GDS    +22.1      0         +11.7      0          0      --          release_2_2.rst (demb_fast, working tree)
   53    fad7c24  whole sign-off      +28.3      0         +9.1       0          0      12,887      release_2_2.rst (both levels, clean checkout, --record)
   54    1efd218  release sign-off    +28.3      0         +9.1       0          0      12,887      release_2_2.rst (both levels, clean checkout, --release)
   55    a05d1d9  whole sign-off      +28.3      0         +9.1       0          0      12,887      release_2_2_1.rst (both levels, clean checkout, --record)
   56    6521568  release sign-off    +28.3      0         +9.1       0          0      12,887      release_2_2_1.rst (both levels, clean checkout, --release)
   57    trial    sign-off (demb)     +32.1      0         +9.5       0          0      12,468      release_3_0.rst (both levels laid out; demb power goal, clk_wfm missed)
   58    trial    sign-off (fast)     +8.2       0         +8.2       0          0      13,038      release_3_0.rst (fast, two sites of padding, four goals missed)
   59    c872241  sign-off (demb)     +39.1      0         +8.0       0          0      12,480      release_3_0.rst (demb with the clk_wfm trim)
   60    trial    final views, GDS    +18.1      0         --         0          0      --          release_3_0.rst (fast, one site of padding)
   61    a61333c  sign-off subset     +17.2      0         +5.8       0          0      --          release_3_0.rst (fast, clk_wfm port buffer, timing only)
   62    trial    clock tree          --         --        --         --         --     --          release_3_0.rst (fast, clk_wfm repeater, not adopted)
   63    ac98119  whole sign-off      +17.2      0         +5.8       0          0      12,889      release_3_0.rst (both levels, clean checkout, --record)
   64    trial    clock tree          +19.1      0         --         --         --     --          release_3_1.rst (first RTL forms; demb clk_wfm 156.6 ps)
   65    trial    sign-off subset     +25.7      0         +9.9       0          0      12,996      release_3_1.rst (fast: port skew 26.1 ps, 75,119 cells)
   66    trial    synthesis           -220.9     --        --         --         --     10,755      release_3_1.rst (four forms of the RTL change, fast)
   67    trial    clock tree          --         --        --         --         --     --          release_3_1.rst (clk_wfm move, storage words drawn together)
   68    trial    global route        --         --        --         2,928      --     --          release_3_1.rst (words drawn halfway, both levels)
   69    trial    global route        +12.1      0         +3.2       0          --     --          release_3_1.rst (fast: leaf slew aims, words a quarter way)
   70    trial    sign-off subset     +24.3      0         +9.4       0          0      12,976      release_3_1.rst (fast closed; demb slew and skew missed)
   71    trial    global route        --         --        --         1          --     13,043      release_3_1.rst (scan enable held in two stages)
   72    trial    sign-off subset     +27.6      0         +9.5       0          0      12,583      release_3_1.rst (demb closed; fast 75,003 cells)
   73    c31bd13  sign-off subset     +24.3      0         +9.4       0          0      12,976      release_3_1.rst (both levels; DEFs of runs 70 and 72)
   74    984a0ee  whole sign-off      +24.3      0         +9.4       0          0      12,976      release_3_1.rst (both levels, clean checkout, --record)
   75    f42998a  whole sign-off      +24.3      0         +9.4       0          0      12,976      release_3_1.rst (both levels, clean checkout, --record; fast power bench in the open simulator)
   76    f9ffdfa  release sign-off    +24.3      0         +9.4       0          0      12,976      release_3_1.rst (both levels, clean checkout, --release)
   77    trial    detailed route      +17.1      0         +3.3       1          81     --          release_3_1_1.rst (stack pads 40 nm tall; fast overflow, gaps at pad tops)
   78    trial    detailed route      +17.1      0         +3.3       2          --     --          release_3_1_1.rst (pad keep-outs before global route; fast overflow)
   79    e144223  sign-off subset     +18.1      0         +12.1      0          0      12,976      release_3_1_1.rst (keep-outs and strap ends after global route; drc at --seed 132)
   80    85fde63  whole sign-off      +24.0      0         +9.7       0          0      12,976      release_3_1_1.rst (both levels, clean checkout, --record)
   ====  =======  ==================  =========  ========  =========  =========  =====  ==========  ==================================================

Runs 39 to 47 are the 1.25 GHz grade, level demb_fast, except runs
40, 44 and 46, which rebuild level demb from the head and compare its
final DEF with release 2.0's. Runs 48 and 49 are release 2.1, both
levels from a clean checkout; their rows give level demb_fast, and
level demb's figures are run 37's. The trials (39a to 39f, 42a to 42f, 44a) ran
from placement (44a from the floorplan) in clones of the working tree
with 4 threads, and were not committed. Run 44b added 44a's grid to
run 43's placed layout and ran from the tree to the final database and
sign-off's drop, routing and DRC checks, and its slack and hold are the
flow's extracted figures. Runs 39 and the trials give the flow's slack and hold
after global-route repair (after the tree for 39d, 42d and 42e), runs
40 and 41 the flow's extracted figures, and runs 42 and 43 sign-off's.
Run 39's overflow is one M2 edge a track over the router's adjusted
capacity, and its DRC count is the router's. Runs 50 to 53 are release 2.2's grid margin of level demb_fast,
drawn after release 2.1's tree. Run 50 ran the first rule of the
stage from the tree to the final database in a scratch folder, and
its slack and hold are the flow's after global-route repair; its
variants ran global route only and are in the record. Run 51 ran the
adopted rule to GDS in a scratch folder and sign-off's ir, drc,
routing and slack checks, whose figures it gives. Run 52 built level
demb_fast in the working tree by make, with the flow's extracted
figures. Runs 53 and 54 are release 2.2, both levels from a clean
checkout; their rows give level demb_fast, and level demb's figures
are run 37's. Runs 55 and 56 are release 2.2.1, which adds own checks
and changes neither layout; their rows give level demb_fast as well.

Runs 29 to 38 are release 2.0. Runs 29 and 30 give the flow's own
extracted figures; runs 31 to 33 were made in separate trial clones of
the working tree, each with one fix, and give sign-off's slack from
its slack check (its worst setup, in bypass at SS for run 31); runs
34 and 36 ran sign-off's slack, clocks, power, placement and goals
checks on the working tree. Run 35 was a whole clean run whose
figures were not committed, since the clk_wfm target missed. Runs 26
to 28 are release 1.3's metal-only change, level demb_eco1;
run 26 gives the flow timer's figures after the change and ran
sign-off's lock, design, structure, crossings, equiv, rtl and frozen
checks only, and runs 27 and 28 give sign-off's figures of level demb_eco1
(its base, level demb, read the same as run 23). Runs 9 to 18 and 23 to 25 are sign-off's own figures, from extracted
parasitics at every corner and mode; runs 14 and 15 ran only its power
and slack checks, on the working tree before the commit of their
fixes, and run 18 was a whole sign-off of the working tree. Runs 20 to
22 give the flow's own extracted figures, and the spare trials (18a,
20a, 22a) the flow timer's design slack after the trial change, on a
copy of the final layout; their DRC column is the router's marker
count after the change. Runs 11a to 11d were trial grids
on the working tree, judged at global or detailed route and not
committed; their slack is the flow's own after global-route repair. Synthesis slack is the synthesis tool's estimate with ideal clocks and
wires by fan-out, before any repair. The DRC column of a trial route is
the router's marker count; "fail" means the router found no access to
the macros' pins and did not route.

Runs 77 to 80 are release 3.1.1, which routes both levels of release
3.1 again from its grid stage, and their rows give level demb_fast.
Runs 77 to 79 were built by make in the working tree. Their slack and
hold are the flow's after global-route repair (77 and 78) and its
extracted figures (79), and their DRC column counts the gaps at short
edges that the project's own check found at level demb (77) and, with
cut enclosure, at both levels (79). In runs 77 and 78 the fast grade
stopped at the flow's fault on overflow at global route. Run 80's
figures are sign-off's.

RTL freeze
==========

The RTL is frozen at commit 2ea3a4e, whose last RTL change is the
coefficient read fix; later RTL changes need a reason from a report, a
review or a failing test. The outline that 54% utilization gives at
freeze is a core of 231.66 by 154.71 um (35,840 um2) in a die of 235.98
by 159.03 um, from 12,421 um2 of standard cells after scan (17,752
flops) and 6,929 um2 of macros. The floorplan sets the outline as
these numbers, so a later netlist cannot move it.
