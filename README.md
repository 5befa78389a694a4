# Cacique-DEMB

Cacique-DEMB is the mixed-mode de-embedding engine of a scope
acquisition ASIC, one per differential channel pair. It reads records
back from acquisition memory on a 32-bit stream, removes the fixture's
skew and crosstalk by overlap-save filtering through a 512-point FFT, a
2x2 complex mode matrix per bin and an inverse FFT, and returns 16-bit
differential and common-mode samples on a 32-bit stream. It is built in
ASAP7, with its DSP section on a supply that the chip switches off; a
bypass then forms differential and common mode from the raw legs. Two
grades are built from the same sources: level `demb` at
1.125 GHz (release 2.0) and level `demb_fast` at 1.25 GHz, for the
80 GS/s part, in release 2.1.

![Final layout](doc/layout.png)

The picture shows the final layout of release 2.0 (run 37), drawn from
its DEF by `scripts/picture_layout.py`: standard-cell density in grey,
the eleven macros in orange, the fenced DSP region in blue, and the
always-on column (with the two coefficient macros) and strip in green.
The fast grade has the same floorplan
([runs/img/layout_demb_fast.png](runs/img/layout_demb_fast.png), run 48).

## Status

Release 2.1 is commit 23bf78a, made on 2026-12-25. It holds both
grades, and both are **signed off**. `make signoff
SIGNOFF_FLAGS=--record TOOL_THREADS=8` from a clean checkout of commit
c876722 (run 48, 102 min) ended `SIGNOFF PASS demb` and `SIGNOFF PASS
demb_fast`, each with 28 checks in func, bypass and shift at every
corner, and every own check of both levels passed on the same final
layouts: clock, SLVT, coefficient read, hold cells, scan-input hold,
floorplan, pins, the scan shift, reset, power-cycle and rail-loss
simulations on each final netlist, the hand-off views of both levels
built and read back, the fast grade's LEF against release 2.0's, and
level `demb`'s base layers. Commit 23bf78a adds run 48's recorded
figures and pictures, and `make signoff SIGNOFF_FLAGS=--release
TOOL_THREADS=8` from a clean checkout of it (run 49, 89 min) ended
`SIGNOFF PASS demb` and `SIGNOFF PASS demb_fast` with 29 checks each,
marked release, record among them, with the same final DEF of each
level, and every own check passed again. `signoff/pending` is empty,
and the lock, which holds the testbench and every constraints file of
both grades again, passes at the head. CI (`.ci/run`, empty HOME)
passed in 10.2 min at c02e888 (12.6 min at c876722); the last commit
adds only this to the README. The records are runs/release_2_1.rst and
runs/fast_grade_trial.rst.

Level `demb` is release 2.0 unchanged: its final DEF is release 2.0's
byte for byte (sha256 c5287518...), so its base-layer digest stays
valid for a metal-only change to the 1.125 GHz part, and its figures
are those of run 37 (runs/release_2_0.rst). The fast grade has the same
RTL, ports, pin shapes, outline, bump map, UPF and spare set, and its
own clocks, Vt use, placement density, grid below M8 and repair
margins (`flow/levels/demb_fast.tcl`). Its hand-off views carry the
grade in their names and the cell `demb`, so the slot takes either
grade (integration notes, section 13).

The table gives release 2.0 against the fast grade of release 2.1, from
runs 37 and 48; figures that rest on the macros' typical-only views are
estimates.

| Figure | 2.0 (`demb`) | 2.1 fast grade (`demb_fast`) |
|---|---|---|
| clk_eng / clk_wfm period | 888 / 1111 ps | 800 / 1000 ps |
| Synthesized cells | 63,113 | 68,288 |
| Placed cells | 71,103 | 74,853 |
| Cell area | 12,559 um2 | 12,887 um2 |
| Setup, worst of every mode (SS) | +39.9 ps | +28.4 ps (func) |
| Hold, worst of every mode (FF) | +9.6 ps | +8.8 ps (bypass) |
| Power at the workload (SS) | 104.16 mW | 114.16 mW |
| IR VDD_DSP / VSS / VDD_AO | 2.17 / 2.2525 / 0.95% | 2.33 / 2.36 / 0.99% |
| clk_eng insertion, skew (SS) | 292.6, 44.5 ps | 277.9, 36.2 ps |
| Port skew at clk_eng | 18.7 ps | 15.7 ps |
| clk_wfm insertion, skew (SS) | 119.0, 3.2 ps | 124.5, 5.3 ps |
| Hold cells | 1,460 | 1,047 |
| Scan-input hold, ideal driver (SS / FF) | +55.4 / +19.9 ps | +56.6 / +14.0 ps |
| SLVT share | 1.99% | 2.44% |
| Coefficient read | 5 cells | 3 cells |
| Utilization (spares out) | 52.51% | 53.37% |
| Throughput | 750 | 750 |

### Fast grade (1.25 GHz) against its targets

The grade's targets are the locked limits of `demb_fast`, its goals
and the project's own bounds (specification, section 10). The
figures come from run 48.

| Target | Fast grade | Run 48 | Judged by | State |
|---|---|---|---|---|
| Setup, every mode and corner | at least +20 ps | +28.4 ps (func, SS) | signoff slack, goals | met |
| Hold, every mode and corner | at least +3 ps | +8.8 ps (bypass, FF) | signoff slack, goals | met |
| Port budgets 355, 555, 445 ps at 800 / 1000 ps | SDC no easier | sdc 30 of 30, port skew 15.7 ps | signoff sdc, clocks, goals | met |
| Throughput | at least 750 | 750 (workload at clk_wfm 1.0 ns) | signoff bench | met |
| Power at the workload (SS) | at most 120 mW | 114.16 mW | signoff power, goal | met (estimate) |
| Placed cells | at most 75,000 | 74,853 | signoff goal | met |
| Cell area | at most 13,000 um2 | 12,887 um2 | signoff goal | met |
| Static IR, every net | at most 2.4% | VDD_DSP 2.33%, VSS 2.36%, VDD_AO 0.99% | signoff ir | met (estimate) |
| clk_eng insertion and skew, SS | at most 310 ps and 50 ps | 277.9 ps, 36.2 ps (FF 185.4, 29.8) | make check-clocks | met |
| clk_wfm insertion and skew, SS | at most 130 ps and 10 ps | 124.5 ps, 5.3 ps (FF 84.4, 3.3) | make check-clocks | met |
| Hold cells | at most 2,000 | 1,047 | make check-hold-cells | met |
| Scan-input hold, ideal driver | at least +3 ps at SS and FF | +56.6 ps, +14.0 ps | make check-scan-inputs | met |
| SLVT share | at most 35% | 2.44% | make check-slvt | met |
| Coefficient read | at most five cells | 3 | make check-coef-read | met |
| Utilization, spares left out | at most 54% | 53.37% | make check-floorplan | met |
| Pins, outline, bump map, spares | as release 2.0 | 0 of 101 pins differ; LEF outline, pins and M8/M9 supply pins equal | make check-pins, views-compare-lef | met |
| Scan shift, reset, power cycle, rail loss | pass on the final netlist | pass | make netsim | met |
| Hand-off views read back | model within 5 ps of the block | within 0.56 ps at every corner | make views-check | met (estimate) |
| DRC and LVS | no class beyond a stock block's | pass, pass; 0 router violations | signoff drc, lvs, routing | met |

How the grade was closed, by cause:

- Synthesis at 800 ps gave 68,288 cells, with more LVT cells in the
  twiddle products and the mode matrix. Placed timing met at SS with no
  SLVT outside the clock tree, so no path class failed and the RTL did
  not change (runs 39 and 41).
- One M2 edge of the mode matrix overflowed after the tree; the grade
  places at density 0.58 with a site of padding beside the mode matrix
  (runs 39a to 39f).
- VSS failed static IR at 2.45% in the first whole sign-off (run 42);
  M6 straps of 0.416 um below M8 brought it to 2.36% (runs 42a to 42c).
- clk_wfm read 132.1 ps against 130 ps (run 43): the read gate's branch
  and the ungated branches ended within 1 ps of each other, so the step
  that shortens the tree found no single move. At this grade the step
  also takes moves that lower the mean arrival and sizes the read gate,
  which gave 124.5 ps (runs 45 and 48).

### Release 2.0 against its targets

The table gives each target of release 2.0 against its measured figure,
from run 37; runs 48 and 49 rebuilt the same final DEF.

| Target | Specification | 2.0 (run 37) | Judged by | State |
|---|---|---|---|---|
| clk_eng 1.125 GHz, clk_wfm 900 MHz, shift 100 MHz | setup at least +20 ps, hold at least +3 ps, every mode and corner | setup +39.9 ps (func, SS), hold +9.6 ps (FF) | signoff slack, goals | met |
| Port budgets 355, 555, 445 ps | SDC no easier than the specification | sdc 30 of 30, port skew 18.7 ps | signoff sdc, clocks, goals | met |
| Throughput 384 per 512 cycles | bench_samples_per_kcycle at least 750 | 750 | signoff bench (workload run) | met |
| Static IR 3% at 1.25 x power | ir_drop_pct at most 2.4, VSS at most 2.26 | VDD_DSP 2.17%, VSS 2.2525%, VDD_AO 0.95% | signoff ir | met (estimate) |
| Power at the workload (SS) | at most 104.51 mW | 104.16 mW (clock 6.79 mW) | signoff power, goal | met (estimate) |
| Placed cells | at most 73,091 | 71,103, of them 843 spares and 1,460 hold cells | signoff placed_cells, goal | met |
| Cell area | at most 12,728 um2 | 12,559 um2 | signoff cell_area_um2, goal | met |
| Signals on M1 to M7 | routing top layer M7 | 0 router violations | signoff routing | met |
| Insertion and skew (clk_eng, SS) | 350 ps and 80 ps; release 2.0: 310 ps and 50 ps | 292.6 ps, 44.5 ps (FF 190.7, 33.4) | make check-clocks | met |
| clk_wfm (SS) | no worse than release 1.3 (127.4 ps, 3.5 ps) | 119.0 ps, 3.2 ps | make check-clocks | met |
| Hold cells | at most 2,000 | 1,460 | make check-hold-cells | met |
| Scan input hold, ideal driver | at least +3 ps at SS and FF | +55.4 ps, +19.9 ps | make check-scan-inputs, views-check | met |
| Pins, outline and bump map of release 1.3 | equal | 0 of 101 pins differ; outline and bump map unchanged | make check-pins; signoff goals (die area) | met |
| Utilization 54% at RTL freeze | own floorplan check, spares left out | 52.51% (placed layout); rule is the frozen outline | make check-floorplan | met (specification, section 7.1) |
| Spare cluster within 20 um of each always-on unit | own floorplan check | at most 15.8 um | make check-floorplan | met |
| SLVT at most 35% of cells | own SLVT check | 1.99% | make check-slvt | met |
| Coefficient read at most five gates | own gate count | 5 (4 out, 1 back) | make check-coef-read | met |
| Scan shift through every chain | own scan simulation | 12 chains, 0 mismatches | make netsim-scan | met |
| No control output unknown after reset | own four-state simulation | none unknown | make netsim-reset | met |
| DSP off: no always-on output or flop unknown, bypass and engine exact | own four-state simulation, final netlist | none unknown, all cases exact, also with the rail lost mid-record | make netsim-power and netsim-loss | met |
| Base layers recorded | digest of every cell's place, fill included | 561,864 cells, check passes, fails with one cell moved | make check-base-digest | met (run 38) |
| DRC and LVS | no class of error beyond a stock block's | pass, pass | signoff drc and lvs | met |
| Hand-off views read back | model within 5 ps of the block | every corner passes, scan-input hold arcs at least +19.9 ps | make views-check | met (estimate) |
| About 54,000 placed cells | requirements | 63,113 synthesized, 71,103 placed | signoff synth_cells, placed_cells | 1.3 times; see runs/synth_size.rst |

### Open

`signoff/pending` is empty; nothing misses a target. These stay open:

- The static drop passes on VDD_DSP and VSS by 0.07 and 0.04 points at
  the fast grade. A grid trial with a second M5 pair over the register
  files, a second M7 pair over the DSP macros and rail stacks at the
  macro clock buffers gave 1.40% and 1.76% on run 43's placement, but
  built into the floorplan it moved the placement, which then missed
  clk_wfm and overflowed one M2 edge, so it was not adopted (runs 44a
  and 44b). It is worth taking with the next placement that is closed.
- The fast grade's placed cells are 147 under the goal of 75,000.
- The flow's own drop solver reads VDD_DSP about 1.5 times sign-off's
  and is used only to compare grids.

### Spare cells

The spares stand in 37 clusters of regular-Vt cells, each with its own
tie cell: 15 on VDD_DSP over a grid in the DSP fence, and 22 on VDD_AO
over a grid in the strip, in the column, and at the tracker's record
queue (two), its output multiplexer (two), the FIFO write port and its
read side (specification, section 12). An always-on cluster holds two
flops, two NAND2, a NAND3, a NAND4, two NOR2, a NOR3, a NOR4, an AOI21,
four AOI22, an OAI21, two OAI22, three inverters, an XNOR2 and a
buffer; a DSP cluster has two AOI22 and two inverters. Unused spares
keep their inputs tied low and their outputs open, and the 74 flops are
clocked sinks of the tree on no scan chain. All 843 are free in
release 2.0, since the change of release 1.3 is in the RTL. The spare
map, [runs/img/spares.png](runs/img/spares.png), marks them in red on
the final layout (`make picture`), and their places are recorded in
`signoff/demb_base.digest` for the next metal-only change.

### Earlier releases

Releases 1.0, 1.1, 1.2 and 1.3 are commits 841f6cb, c983083, abdea60
and 79d7204. Each is rebuilt by `make signoff` from a clean checkout of
its commit, and release 1.3 builds both its levels, the base of
release 1.2 and the metal-only change `demb_eco1`. The sign-off
command's lock check compares a checkout with the locked files of the
time that it runs in, so in such a rebuild it passes only against the
lock as it stood at that release; the other checks judge the release's
own files.

### Known weaknesses

Known weaknesses, as found by the runs and their analysis:

- At the fast grade the clk_wfm tree meets its target by 5.5 ps, with
  the step after the tree judging on placement estimates; the read side
  stands 60 to 140 um from the clk_wfm pin, and its root net is routed
  as a leaf net, partly on M4 (runs/release_2_1.rst, section 2). The
  earliest clk_wfm sink is a spare flop, within the 10 ps skew target.
- The fast grade's placed cells stand 147 under the goal, and the
  setup repairs after the tree added 42 buffers when the clk_wfm tree
  changed (runs/release_2_1.rst, section 3).
- The fast grade's views read back within 0.56 ps of the block, but
  its model, like release 2.0's, rests on typical-only macro views.
- Four mutants survive in run 37 (28 of 30 caught, and 18 of 20 in
  control logic with one more proved equivalent): a stuck
  power-sequencer state bit that keeps the DSP clock running while off,
  an inverted write clock of a delay macro, an inverted segmenter half
  toggle, and the decoder's reject flag reset to 1, which sign-off's
  own proof had settled in run 27 but not in run 37. None can be seen
  at the ports, by the arguments in runs/eco_change.rst (section 5) and
  side-by-side random runs of two million cycles, not by proof; the
  netlist power bench checks the stopped DSP clock.
- The bench checks bit 21 against each record's header in every run
  but the three reset runs, where a clk_wfm reset drops status beats
  inside the FIFO; there bit 21 is compared with the model's expected
  words only.
- VSS passes static IR at 2.2525%, inside the 2.26% bound by under 0.01
  points, and VDD_DSP rose from 1.80% to 2.17% at a macro clock buffer
  at the top of the core (runs/release_2_0.rst, section 4).
- The coefficient read now has five cells, the bound, on the 2.0
  placement (four on the way out).
- The routed hold stage times func and shift only, because three modes
  in one session timed bypass at FF with the slow libraries; sign-off
  reads bypass hold at +10.8 ps.
- The always-on spare flops are hung on the tree by the flow, not
  balanced by the tree builder, and 16 spare clusters get a clock
  buffer of their own for it.
- Router pin access at the register-file macros depends on the
  placement; the marker ECO now reroutes the marked nets' neighbours,
  which cleared the one case seen, but it cannot steer a net off a
  failing access point.
- Every port arc of the timing model moved with the tree (up to about
  134 ps on a scan input's hold arc), so a top level timed with the 1.3
  views is not valid for 2.0. The ideal-driver input hold rests on the
  flow's extraction, since sign-off times ports only with the
  specification's driver.
- Sign-off's rtl check rests part of its compare points (the twiddle
  products) on random cycles, as in release 1.3.
- In run 37 a make call from another checkout rewrote the stage stamps,
  and the own checks rebuilt the layout once before the scan-input
  check; the rebuilt final DEF equals the signed-off one byte for byte
  (runs/release_2_0.rst, section 5). Run 38 started empty.
- The DSP path resolves about 9 of the 12 input bits (specification,
  section 2.10), and the always-on region is placed at about a third of
  its area because of the coefficient macro column.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; `demb` is the top |
| `macros/` | simulation models of the kit's SRAM and register-file macros |
| `model/` | bit-accurate reference model, its self-check and the case generator |
| `tests/cases/` | generated stimulus and expected output of the testbench |
| `tests/netsim/`, `tests/views/` | netlist benches, and the wrapper that reads the hand-off views back |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `constraints/` | SDC for the func, bypass and shift modes, and the UPF |
| `flow/` | one Tcl script per layout stage, the bump map, the released pin shapes and the settings |
| `scripts/` | own checks, power feed points, IR diagnosis and maps, power-class and hold-buffer analysis, base-layer digest, pin table, timing-model comparison, twiddle table generator, pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration with the release goals, locked limits, the pending list and the base-layer digest |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The build needs the tools listed in `tools/README.rst` (synthesis,
place and route, simulation and equivalence) and the machine's
`signoff` command, which is the project's sign-off. Results go to
`build/`, which may be a link to a scratch disk.

    make              # every level to GDS, the floorplan check and the feed points
    make ci           # the test command: everything that CI runs
    make early        # early sign-off on the placed layout
    make signoff      # every level to GDS, the signoff command and every own check
    make views        # hand-off views into build/LEVEL/views
    make views-check  # read the views back and compare the timing model
    make picture      # layout picture, hold map, spare map and strap picture
    make level-pictures  # a level's layout and drop maps into runs/img
    make check-pins   # the layout's pins against the released pin shapes
    make check-base-digest  # the final layout against the recorded base layers

The block has two levels from the same sources: `demb` (1.125 GHz,
release 2.0, `build/demb`) and `demb_fast` (1.25 GHz, `build/demb_fast`),
each with its sign-off configuration in `signoff/` and its settings in
`flow/levels/`. Every target above takes one level, `demb` unless make
is given `LEVEL=demb_fast`; `make` and `make signoff` run every level
in turn, or those in `LEVELS`.

`.ci/run` installs what it needs and runs `make ci`: the model's
self-check and case check, `signoff run signoff/demb.toml --only
lock,design,bench,coverage,mutants` and `signoff run
signoff/demb_fast.toml --only lock,design,bench`, then for each level
the flow through placement (which
fails on an unconstrained endpoint, an unmatched constraint, an illegal
macro or an unconnected supply), the floorplan rules check with its two
negative tests (a mirrored macro, and the always-on spares moved into a
corner), the pin check with its copy of one moved pin, equivalence of
the placed netlist with the RTL, and `signoff run --early` on the
placed layout.

`make signoff` first builds every level's layout side by side, each
stage on its pinned thread count, and then runs for each level the
command and the project's own checks of what the command does not
measure: the floorplan rules, the pins against release 1.3's, clock insertion and skew over every
sink with the macro clock pins against the level's targets, the SLVT share, the
coefficient read's gate count, the hold cell count, scan input hold
with an ideal driver, the scan shift, reset, power-cycle and rail-loss
simulations on the final netlist (`tools/netsim.mk`), the hand-off
views built and read back at the level's clocks, for level `demb` the
final layout against the recorded base layers, and for level
`demb_fast` its LEF against release 2.0's (`make views-compare-lef`). The pin, hold-cell,
scan-input and base-layer checks and the netlist simulations also run
on copies made to fail them (a moved pin, three times the hold cells,
the scan delay cells taken out, one cell moved, netlist fault copies,
a timing model with a 3% slower arc, a LEF with one pin moved);
the floorplan check's copies run in CI (and a 53% bound failed the fast
grade's utilization check once, run by hand), and those of the clock, SLVT
and coefficient-read checks are targets of their own
(`check-clocks-negative`, `check-slvt-negative`,
`check-coef-read-negative`). The release runs used `TOOL_THREADS=8`;
run 36, built partly with 4 and 6 threads, gave sign-off figures equal
to run 37's.
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars. Each level is the
whole block, flat, one per clock grade, so no flat-timing script across
levels is needed. The integration notes for the top-level owner are in
`doc/integration.rst`.
