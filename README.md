# Cacique-DEMB

Cacique-DEMB is the mixed-mode de-embedding engine of a scope
acquisition ASIC, one per differential channel pair. It reads records
back from acquisition memory on a 32-bit stream, removes the fixture's
skew and crosstalk by overlap-save filtering through a 512-point FFT, a
2x2 complex mode matrix per bin and an inverse FFT, and returns 16-bit
differential and common-mode samples on a 32-bit stream. It is built in
ASAP7 for 1.125 GHz, with its DSP section on a supply that the chip
switches off; a bypass then forms differential and common mode from the
raw legs. A 1.25 GHz grade of the same design is in progress.

![Final layout](doc/layout.png)

The picture shows the final layout of release 2.0 (run 37), drawn from
its DEF by `scripts/picture_layout.py`: standard-cell density in grey,
the eleven macros in orange, the fenced DSP region in blue, and the
always-on column (with the two coefficient macros) and strip in green.

## Status

Release 2.0 is commit b970afe, made on 2026-12-25. It is an
all-layer revision of release 1.3: status beat bit 21 (coefficient set)
is now in the RTL, the model and the cases, and every layer is rebuilt
with the ports, pin shapes, outline and bump map of release 1.3. The
block is one sign-off level, `demb`, again. It is **signed off**:
`make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8` from a clean
checkout of commit 3f66fe5 (run 37, 55 min) ended `SIGNOFF PASS demb`
with 28 checks in func, bypass and shift at every corner, and every own
check passed on the same final layout. Commit b970afe adds the recorded
figures, the base-layer digest and the pictures, and `make signoff
SIGNOFF_FLAGS=--release TOOL_THREADS=8` from a clean checkout of it
(run 38, 44 min) ended `SIGNOFF PASS demb` with 29 checks, marked
release, record among them, with the same final DEF as run 37 (sha256
c5287518...), and every own check passed, the base-layer digest and
its moved-cell copy among them. The hand-off views were built from run 37's layout and read back.
`signoff/pending` is empty. CI (`.ci/run`, empty HOME) passed in 8.6 min at
b970afe. The figures below come from run 37, and run 38 repeats them.

What changed against release 1.3, by cause (runs/release_2_0.rst):

- The clock tree lost balance when the spares came in, because the 34
  always-on spare flops at the ends of the strip and the top of the
  column stretched the always-on tree by a level, the tree builder
  padded the always-on branch by its own delay model, and the
  coefficient gate taps added wire after balancing. The always-on spare
  flops are now hung on the tree after it is built, the trunk repeater
  is gone, and the always-on branch is balanced against the DSP tree by
  the timer (runs/clock_tree_2_0.rst). A step after the tree shortens
  the clk_wfm tree, which the released pins had made 10.6 ps slower.
- Hold was repaired on estimated parasitics, and a positive aim padded
  ends that already met it. The tree and global-route repairs now aim
  just under 0 ps, and a stage after routing repairs on extracted
  parasitics to 12 ps, the 3 ps floor plus the largest measured gap to
  sign-off, with the kit's delay cells (runs/hold_repair_2_0.rst).
- The first flop of a scan chain is clocked later than the mean
  arrival from which the budgets count. Each scan input now passes an
  HB3xp67 beside its port buffer, so an ideal driver meets hold
  (runs/scan_inputs_2_0.rst); the integration notes drop the driver
  condition.
- The pin placer ordered the pins from the netlist, and the folded RTL
  moved 75 of 101. The floorplan now places every pin from the released
  shapes in `flow/pins.txt`, and `make check-pins` compares them.

Every port arc of the timing model has moved with the tree, so the top
level takes the 2.0 views whole and times the block again; the
integration notes (section 12) list the changes. Release 1.3 against
release 2.0 is given below, from run 28 (level `demb_eco1`, or its base
where the change left a figure as it was) and run 37.

| Figure | 1.3 | 2.0 | Target |
|---|---|---|---|
| clk_eng insertion, SS (FF) | 328.8 (210.5) ps | 292.6 (190.7) ps | at most 310 ps |
| clk_eng skew, SS (FF) | 61.2 (39.7) ps | 44.5 (33.4) ps | at most 50 ps |
| Port skew at clk_eng | 31.9 ps | 18.7 ps | at most 20 ps |
| clk_wfm insertion and skew, SS | 127.4 ps, 3.5 ps | 119.0 ps, 3.2 ps | no worse than 1.3 |
| Hold cells | 2,898 buffers | 1,460 (880 delay cells), 105.8 um2 | at most 2,000 |
| Hold, every mode and corner | +7.1 ps | +9.6 ps | at least +3 ps |
| Setup, every mode and corner | +32.1 ps | +39.9 ps | at least +20 ps |
| Scan input hold, ideal driver, SS / FF | -15.1 / -10.1 ps | +55.4 / +19.9 ps | at least +3 ps |
| Power at the workload (SS) | 104.51 mW | 104.16 mW | at most 104.51 mW |
| Placed cells | 73,091 | 71,103 | at most 73,091 |
| Cell area | 12,728 um2 | 12,559 um2 | at most 12,728 um2 |
| IR VDD_DSP / VSS / VDD_AO | 1.80 / 2.2533 / 0.86% | 2.17 / 2.2525 / 0.95% | at most 2.4%, VSS 2.26% |
| Coefficient read | 4 gates | 5 gates | at most 5 |
| Signal pins against release 1.3 | -- | 0 of 101 differ | equal |

The table gives each target against its measured figure in release
2.0, from run 37; figures that rest on the macros' typical-only views
are estimates.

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

### Fast grade (1.25 GHz), in progress

Level `demb_fast` is the same RTL for the 80 GS/s part: clk_eng at
1.25 GHz (800 ps) and clk_wfm at 1.0 GHz, the same ports, pin shapes,
outline, bump map, UPF and spare set, and the port budgets kept in
absolute terms (specification, sections 5.1 and 10). It is **not
released**. Its trial and first full pass are in
runs/fast_grade_trial.rst; the figures below come from run 43, `make
signoff LEVELS=demb_fast SIGNOFF_FLAGS=--record TOOL_THREADS=8` in the
working tree at commit c79b461 (flow settings of commit a7f431d),
which ended `SIGNOFF PASS demb_fast` with 28 checks in every mode at
every corner. One own check misses: clk_wfm insertion.

- Synthesis at 800 ps gave 68,288 cells (63,113 at 888 ps), with more
  LVT cells in the twiddle products and the mode matrix. Placed timing
  at SS met at +25.4 ps with no SLVT outside the clock tree, so no path
  class failed and no RTL change was needed (runs 39 and 41).
- After the tree one M2 edge of the mode matrix overflowed at global
  route. The grade places at density 0.58 with a site of padding
  beside the mode matrix cells (six placement trials, runs 39a to 39f).
- The first whole sign-off (run 42) failed static IR on VSS (2.45%)
  and its missing record row. The grid below M8 takes M6 straps of
  0.416 um (three grid trials, runs 42a to 42c); VSS is now 2.36%.
- Level `demb` still rebuilds release 2.0's final DEF byte for byte
  (runs 40 and 44) and passes its base-layer digest check.
- CI (`.ci/run`, empty HOME) covers both levels and passed in 13.7 min
  at commit 1a3be62 (13.2 min at c39ade3).

The table gives the grade's targets against run 43.

| Target | Fast grade | Run 43 | Judged by | State |
|---|---|---|---|---|
| Setup, every mode and corner | at least +20 ps | +27.2 ps (func, SS) | signoff slack, goals | met |
| Hold, every mode and corner | at least +3 ps | +8.5 ps (FF) | signoff slack, goals | met |
| Port budgets 355, 555, 445 ps at 800 / 1000 ps | SDC no easier | sdc 30 of 30, port skew 15.7 ps | signoff sdc, clocks, goals | met |
| Throughput | at least 750 | 750 (workload at clk_wfm 1.0 ns) | signoff bench | met |
| Power at the workload (SS) | at most 120 mW | 114.28 mW | signoff power, goal | met (estimate) |
| Placed cells | at most 75,000 | 74,851 | signoff goal | met |
| Cell area | at most 13,000 um2 | 12,903 um2 | signoff goal | met |
| Static IR, every net | at most 2.4% | VDD_DSP 2.34%, VSS 2.36%, VDD_AO 0.99% | signoff ir | met (estimate) |
| clk_eng insertion and skew, SS | at most 310 ps and 50 ps | 277.0 ps, 34.4 ps | make check-clocks | met |
| clk_wfm insertion and skew, SS | at most 130 ps and 10 ps | 132.1 ps, 4.8 ps | make check-clocks | **missed** |
| Hold cells | at most 2,000 | 1,084 | make check-hold-cells | met |
| Scan-input hold, ideal driver | at least +3 ps at SS and FF | +54.5 ps, +14.8 ps | make check-scan-inputs | met |
| SLVT share | at most 35% | 2.44% | make check-slvt | met |
| Coefficient read | at most five cells | 3 | make check-coef-read | met |
| Utilization, spares left out | at most 54% | 53.37% | make check-floorplan | met |
| Pins, outline, bump map, spares | as release 2.0 | 0 of 101 pins differ; floorplan rules pass | make check-pins, check-floorplan | met |
| Scan shift, reset, power cycle, rail loss | pass on the final netlist | pass | make netsim | met |

Open for the fast grade (`signoff/pending`):

- clk_wfm insertion is 132.1 ps at SS against 130 ps. The step that
  shortens the clk_wfm tree judges on placement estimates, which read
  2 ps low here and 15 ps of skew low in run 42 (23.3 ps routed, from
  the spare flops). Two trials that moved the clk_wfm spare flops made
  the tree worse. The planned fix is to judge that step on
  global-route parasitics and to hang the read-side spare clusters
  through buffers sized by the timer.
- VDD_DSP (2.34%) and VSS (2.36%) pass with under 0.07 points, and
  the placed cells with 149 to spare; the bench is to be locked again
  before closure, and the grade needs its own hand-off views and
  release run.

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
    make views        # hand-off views into build/demb/views
    make views-check  # read the views back and compare the timing model
    make picture      # layout picture, hold map, spare map and strap picture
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

`make signoff` runs for each level, after the command, the project's
own checks of what the command does not measure: the floorplan rules,
the pins against release 1.3's, clock insertion and skew over every
sink with the macro clock pins against the level's targets, the SLVT share, the
coefficient read's gate count, the hold cell count, scan input hold
with an ideal driver, the scan shift, reset, power-cycle and rail-loss
simulations on the final netlist (`tools/netsim.mk`), and, for level
`demb`, the final layout against the recorded base layers. The pin, hold-cell,
scan-input and base-layer checks and the netlist simulations also run
on copies made to fail them (a moved pin, three times the hold cells,
the scan delay cells taken out, one cell moved, netlist fault copies);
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
