# Cacique-DEMB

Cacique-DEMB is the mixed-mode de-embedding engine of a scope
acquisition ASIC, one per differential channel pair. It reads records
back from acquisition memory on a 32-bit stream, removes the fixture's
skew and crosstalk by overlap-save filtering through a 512-point FFT, a
2x2 complex mode matrix per bin and an inverse FFT, and returns 16-bit
differential and common-mode samples on a 32-bit stream. It is built in
ASAP7 for 1.125 GHz, with its DSP section on a supply that the chip
switches off; a bypass then forms differential and common mode from the
raw legs.

![Final layout](doc/layout.png)

The picture shows the final layout of release 1.2, drawn from its DEF
by `scripts/picture_layout.py`: standard-cell density in grey, the
eleven macros in orange, the fenced DSP region in blue, and the
always-on column (with the two coefficient macros) and strip in green.
Release 1.3 has the same cells in the same places.

## Status

Release 1.3 is commit 79d7204, made on 2026-12-24. It makes the
first functional change after the base of release 1.2, in metal alone:
status beat bit 21 now carries the coefficient set of a DSP record
(Interface Specification, section 3). The block is kept as two sign-off
levels. Level `demb` is the base of release 1.2, whose RTL, testbench,
cases, flow scripts, constraints and synthesis script are unchanged and
locked, and whose rebuilt final layout matches the recorded base
layers. Level `demb_eco1` is the change, made by a script on that
layout and signed off with the same limits, a frozen table and its own
goals; it is the block that ships. Both are **signed off**: `make
signoff SIGNOFF_FLAGS=--record TOOL_THREADS=8` from a clean checkout of
commit e1cf0c0 (run 27; 79d7204 adds the recorded figures,
documents and records) rebuilt the base with the same final DEF as
release 1.2 and ended `SIGNOFF PASS demb` with 28 checks, then built
the change and ended `SIGNOFF PASS demb_eco1` with 29 checks (frozen,
equiv and rtl among them), in func, bypass and shift at every corner,
and every own check of both levels passed, at level `demb_eco1` on its
own layout, netlist, parasitics, chain file and cases. `make signoff
SIGNOFF_FLAGS=--release TOOL_THREADS=8` from a clean checkout of 79d7204
itself (run 28, 77 min) ended `SIGNOFF PASS demb` with 29 checks and
`SIGNOFF PASS demb_eco1` with 30, both marked release, record among
them, with the same final DEF of both levels as run 27, and every own
check of both levels passed again. The hand-off views of release 1.3
were built from run 27's layout and read back. `signoff/pending` is
empty. Releases 1.0, 1.1 and 1.2 stay buildable
from their commits, 841f6cb, c983083 and abdea60.

### The metal-only change

The change and its tests are patches in `eco/`, which make applies to
a copy of the sources in `build/eco1/src`; the copy's cases are written
again by its patched model. Only bit 21 of two status beats of the
existing cases changes (one in coef_race, one in malformed; `make
eco-case-diff`), and a new test alternates DSP records on both sets
with bypass records and checks bit 21 of every status beat; it fails
on the base RTL. The copy's RTL is synthesized with the base's script
as the reference netlist. The script `eco/connect.tcl` checks every
spare, tap and rewired pin of the table `eco/change.tsv` against the
base's final layout, after that layout has passed the base-layer digest
check, and wires the change; the touched nets are then routed in a
scratch session in which every other net is held as special wiring,
and spliced back (specification, section 13; runs/eco_change.rst). The
figures are listed below (run 27).

| Item | Figure |
|---|---|
| Spares used near the tracker (clusters 16 to 19) | 16 of 96: INV 6 of 12, AOI22 7 of 16, NAND3 1 of 4, NAND2 2 of 8 |
| Spares left there | 80: 8 flops, 6 NAND2, 3 NAND3, 4 NAND4, 8 NOR2, 4 NOR3, 4 NOR4, 4 AOI21, 9 AOI22, 4 OAI21, 8 OAI22, 6 INV, 4 XNOR2, 4 BUF, and 4 tie cells |
| Nets added | 16, 99.7 um of wire |
| Nets of the base rerouted | 20 (15 taps, 2 that left the rewired pins of `u_track._1630_`, 3 spare ties); sign-off's nets_rerouted 36 of at most 36 |
| Wire added, whole layout | +179.1 um and +156 vias |
| Cells placed, moved, removed or resized | 0 (sign-off frozen check; base layers, clock tree, V7 to M9 unchanged) |
| Masks changed | M2, M3, M4, M5, V1, V2, V3, V4 (`make eco-mask-list`); the 220 new via landings on M1 lie inside existing M1, so its geometry and every other layer's are unchanged |
| Worst setup through the change | +157.7 ps at SS, +514.6 ps at FF (flow timer, extracted) |
| Worst hold through the change | +70.4 ps at FF, +155.7 ps at SS |
| Router markers | 0 |

The table gives each target against its measured figure in releases
1.2 and 1.3, from run 23 (level `demb` of run 27 repeats it) and run 27;
figures that rest on the macros' typical-only views are estimates.

| Target | Specification | 1.2 (run 23) | 1.3 (run 27, `demb_eco1`) | Judged by | State |
|---|---|---|---|---|---|
| clk_eng 1.125 GHz, clk_wfm 900 MHz, shift 100 MHz | setup at least +20 ps, hold at least +3 ps, every mode and corner | setup +32.1 ps (func, SS), hold +6.7 ps (FF) | setup +32.1 ps (func, SS), hold +7.1 ps (FF) | signoff slack | met |
| Port budgets 355, 555, 445 ps | SDC no easier than the specification | sdc 30 of 30, port skew 31.9 ps (at most 44.4) | sdc 30 of 30, port skew 31.9 ps | signoff sdc and clocks | met |
| Throughput 384 per 512 cycles | bench_samples_per_kcycle at least 750 | 750 | 750 | signoff bench (workload run) | met |
| Static IR 3% at 1.25 x power | ir_drop_pct at most 2.4, VSS at most 2.26 | VDD_DSP 1.80%, VSS 2.25%, VDD_AO 0.86% | VDD_DSP 1.80%, VSS 2.25%, VDD_AO 0.86% | signoff ir | met (estimate) |
| Power at the workload (SS) | at most 108.0 mW | 104.51 mW (clock 6.75 mW) | 104.51 mW (clock 6.75 mW) | signoff power, goal | met (estimate) |
| Placed cells | at most 75,000 | 73,091, of them 843 spares and 2,898 hold buffers | 73,091 (the same cells), 16 spares in use | signoff placed_cells, goal | met |
| Cell area | at most 13,400 um2 | 12,728 um2 | 12,728 um2 | signoff cell_area_um2, goal | met |
| Metal-only change | no cell placed, moved, removed or resized; ports, pins, outline, base layers, clock tree, V7 to M9 kept; nets rerouted at most 36 | -- | 0 cells, 0 changes, 36 nets | signoff frozen, goal | met |
| Change equal to its RTL | equivalence with the patched RTL's synthesis and RTL | -- | 18,179 of 18,179 registers proved against the synthesis; 16,680 against the RTL, the rest on random runs | signoff equiv and rtl | met |
| Signals on M1 to M7 | routing top layer M7 | 0 router violations | 0 router violations | signoff routing | met |
| Insertion 350 ps, skew 80 ps (clk_eng, SS) | own clock check, every sink | 328.8 ps, 61.2 ps (FF 210.5, 39.7) | 327.2 ps, 58.5 ps (FF 208.8, 38.2) from the level's SPEF; 328.8 and 61.2 ps with the open timer's own extraction, as at the base |  make check-clocks | met |
| Utilization 54% at RTL freeze | own floorplan check, spares left out | 52.54% (placed layout); rule is the frozen outline | 53.17% (final layout, fill left out) | make check-floorplan, eco1-check-floorplan | met (specification, section 7.1) |
| Spare cluster within 20 um of each always-on unit | own floorplan check | at most 11.7 um | at most 11.7 um, 16 spares off their ties as the table names | make check-floorplan, eco1-check-floorplan | met |
| SLVT at most 35% of cells | own SLVT check | 1.93% | 1.93% | make check-slvt | met |
| Coefficient read at most five gates | own gate count | 4 (3 out, 1 back) | 4 (3 out, 1 back) | make check-coef-read | met |
| Scan shift through every chain | own scan simulation | 12 chains, 0 mismatches | 12 chains, 0 mismatches | make netsim-scan | met |
| No control output unknown after reset | own four-state simulation | none unknown | none unknown | make netsim-reset | met |
| DSP off: no always-on output or flop unknown, bypass and engine exact | own four-state simulation, final netlist | 0 of 4,950 always-on flops unknown, all cases exact, also with the rail lost mid-record | the same, on the changed netlist with the copy's cases | make netsim-power and netsim-loss | met |
| Base layers recorded | digest of every cell's place, fill included | 557,976 cells, check passes, fails with one cell moved | the rebuilt base passes before the change starts | make check-base-digest | met |
| DRC and LVS | no class of error beyond a stock block's | pass, pass | pass, pass | signoff drc and lvs | met |
| Hand-off views read back | model within 5 ps of the block | 32 port figures a corner within 0.54 ps, and the copy with one arc 3% slower fails | 32 port figures a corner within 0.55 ps on run 27's changed layout (`make views-eco1`), and the copy with one arc 3% slower fails | make views-check, views-eco1 | met (estimate) |
| About 54,000 placed cells | requirements | 64,204 synthesized, 73,091 placed | 63,113 synthesized (reference), 73,091 placed | signoff synth_cells, placed_cells | 1.3 times; see runs/synth_size.rst |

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
clocked sinks of the tree on no scan chain. The spare map,
[runs/img/spares.png](runs/img/spares.png), marks them in red on the
final layout of the base (`make picture`).

Known weaknesses, as found by the runs and their analysis:

- The bench of level `demb_eco1` checks bit 21 against each record's
  header in every run but the three reset runs, where a clk_wfm reset
  drops status beats inside the FIFO; there bit 21 is still compared
  with the model's expected words. The path that the check expects is
  the one the bench arranged for the case, not the sequencer state
  seen at the header.
- Three mutants survive at both levels in run 27 (28 of 30 caught, and
  19 of 20 in control logic with two more proved equivalent): a stuck
  power-sequencer state bit that keeps the DSP clock running while off,
  an inverted write clock of a delay macro, and an inverted segmenter
  half toggle. None can be seen at the ports, by the arguments in
  runs/eco_change.rst (section 5) and side-by-side random runs of two
  million cycles with the unmutated RTL, not by proof, so level
  `demb_eco1` adds no port test for them; the netlist power bench
  checks the stopped DSP clock. The fourth survivor of release 1.2, the
  decoder's reject flag reset to 1, was proved equivalent by the
  check's own proof in run 27.
- With the spares in place the clock tree is less balanced than in
  release 1.1: the latest clk_eng sink is a decoder register in the
  column (328.8 ps at SS, 21 ps inside the limit), port skew at clk_eng
  is 31.9 ps (limit 44.4 ps), and hold at sign-off is +6.7 ps at the
  base and +7.1 ps after the change. The tree's change was read from
  the reports and not analysed further (runs/spare_cells.rst,
  section 5).
- VSS passes static IR at 2.2533%, inside the 2.4% limit and the 2.26%
  bound by under 0.01 points. The rest of the drop lies in the 64x64
  register files' own M4 pins and the M5 straps over them
  (runs/ir_grid.rst).
- The change's routing was judged by the router's marker count and by
  sign-off's drc, lvs and frozen checks; the router was not asked to
  re-check the held nets' wiring, which is the base's.
- Router pin access at the fakeregfile macros depends on the
  placement; the base's ECO stage reroutes marked nets but cannot steer
  a net off a failing access point.
- Hold is still repaired with estimated parasitics and a 15 ps margin;
  the kit's delay cells, hold repair in the ECO stage and scan segments
  through the delay lines were not tried (runs/power_recovery.rst,
  section 4).
- With ideal input transitions, as the timing model is written, hold
  from a scan input into the first flop of a DSP chain reads -15.1 ps
  at SS and -10.1 ps at FF on the release 1.2 layout, which release 1.3
  keeps; the block is signed off with the specification's BUFx2
  driver, and a faster top-level driver needs that margin
  (doc/integration.rst, section 7).
- Sign-off's rtl check proves 54,371 of 55,870 compare points at level
  `demb_eco1`; the other 1,499 (twiddle products) rest on 20,000 random
  cycles.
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
| `tests/netsim/`, `tests/views/`, `tests/eco/` | netlist benches, the wrapper that reads the hand-off views back, and the mask list's failing copy |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `eco/` | release 1.3: patches of the RTL, model, cases and testbench, the change table, and the scripts of the metal-only change |
| `designs/` | design file of level `demb_eco1`, pointing at the patched copy |
| `constraints/` | SDC for the func, bypass and shift modes, and the UPF |
| `flow/` | one Tcl script per layout stage, the bump map and the settings |
| `scripts/` | own checks, power feed points, IR diagnosis and maps, power-class and hold-buffer analysis, spare trial, base-layer digest, case comparison, mask list, pin table, twiddle table generator, pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations of both levels, locked limits, the pending list and the base-layer digest |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The build needs the tools listed in `tools/README.rst` (synthesis,
place and route, simulation and equivalence) and the machine's
`signoff` command, which is the project's sign-off. Results go to
`build/`, which may be a link to a scratch disk.

    make              # both levels to GDS, the floorplan check, feed points, mask list
    make ci           # the test command: everything that CI runs
    make early        # early sign-off on the placed layout
    make signoff      # both levels to GDS, the signoff command and own checks of each
    make views        # hand-off views of release 1.2 into build/views
    make views-check  # read the views back and compare the timing model
    make views-eco1   # hand-off views of release 1.3 into build/views-eco1, read back
    make picture      # layout picture, hold-buffer map, spare map and strap picture
    make spare-trial  # the trial of the change on the spares, in a scratch folder
    make check-base-digest  # the final layout against the recorded base layers
    make eco-source   # the patched copy of the sources in build/eco1/src
    make eco1         # the metal-only change on the base's final layout
    make eco1-signoff # the signoff command on level demb_eco1
    make eco1-checks  # own checks of the change and of level demb_eco1

`.ci/run` installs what it needs and runs `make ci`: the model's
self-check and case check, `signoff run signoff/demb.toml --only
lock,design,bench,coverage,mutants`, the flow through placement (which
fails on an unconstrained endpoint, an unmatched constraint, an illegal
macro or an unconnected supply), equivalence of the placed netlist with
the RTL, `signoff run --early` on the placed layout, and the floorplan
rules check with its two negative tests (a mirrored macro, and the
always-on spares moved into a corner). It then applies the release 1.3
patches to a copy of the sources, compares the copy's cases with the
base's (and sees a copy with one other bit changed fail), and runs
`signoff run signoff/demb_eco1.toml --only
lock,design,bench,coverage,mutants`.

`make signoff` runs, after the command, the project's own checks of
what the command does not measure: the floorplan rules, clock insertion
and skew over every sink with the macro clock pins, the SLVT share,
the coefficient read's gate count, and the scan shift, reset,
power-cycle and rail-loss simulations on the final netlist with their
fault copies (`tools/netsim.mk`), and the final layout against the
recorded base layers with its copy of one cell moved. It then builds
the change of release 1.3 on that layout, runs the command on level
`demb_eco1`, and runs the change's own checks (case comparison, bench
of bit 21 on the patched and the base RTL, the change table's failing
copy, the mask list and its failing copy) and every own check above on
the level's own layout, netlist, SPEF, chain file and cases. The
release runs used `TOOL_THREADS=8`. `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release
bars. The block is one flat level, so no flat-timing script across
levels is needed. The integration notes for the top-level owner are in
`doc/integration.rst`.
