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

## Status

Release 1.2 is commit abdea60, made on 2026-12-24. It puts 843 spare
cells into the base layers, so that a fix after tape-out can be made
in metal alone, and signs that base off with release 1.1's bounds and
floors; the function, the outline, the pins and every target are
unchanged. It is **signed off**: `make signoff` from a clean checkout
of commit def7c54 (run 23; abdea60 adds the figures that this run
recorded, the base-layer digest with its check in `make signoff`, and
the records) ended `SIGNOFF PASS` with 28 checks passed in all three
modes (func, bypass, shift) at every corner, and every own check of
the project passed on the same final layout and netlist. At abdea60,
`signoff run --release` ended `SIGNOFF PASS` (run 24), and `make
signoff` from a clean checkout of abdea60 itself (run 25) ended
`SIGNOFF PASS` with 29 checks, the same final layout and every own
check passed, the base-layer digest check and its failing copy with
one cell moved among them. The hand-off views were built and read
back; `signoff/pending` is empty. Releases 1.0 and 1.1 stay buildable
from their commits, 841f6cb and c983083.

### Spare cells

The spares stand in 37 clusters of regular-Vt cells, each with its own
tie cell: 15 on VDD_DSP over a grid in the DSP fence, and 22 on VDD_AO
over a grid in the strip, in the column, and at the tracker's record
queue (two), its output multiplexer (two), the FIFO write port and its
read side (specification, section 12). An always-on cluster holds two
flops, two NAND2, a NAND3, a NAND4, two NOR2, a NOR3, a NOR4, an AOI21,
four AOI22, an OAI21, two OAI22, three inverters, an XNOR2 and a
buffer; a DSP cluster has two AOI22 and two inverters. Inputs are tied
low, outputs are open, gates are dont_touch, and the 74 flops are
clocked sinks of the tree on no scan chain. The spare map,
[runs/img/spares.png](runs/img/spares.png), marks them in red on the
final layout (`make picture`).

The always-on mix was sized by a trial of the first planned change,
status beat bit 21 as the coefficient set of a DSP record (`make
spare-trial`, runs/spare_cells.rst). Mapped onto 16 named spares of
the final layout (six inverters, seven AOI22, a NAND3 and two NAND2),
routed with no router marker and timed with extracted parasitics, it
left +168.4 ps of setup at SS and +71.9 ps of hold at FF through the
new logic, and the design's slack unchanged (run 22a). The four
clusters at the tracker hold that change twice. The base layers of run
23 are recorded in `signoff/demb_base.digest`, which
`make check-base-digest` compares with a rebuilt layout.

The table gives each target against its measured figure in releases
1.1 and 1.2, from run 16 and run 23; figures that rest on the macros'
typical-only views are estimates.

| Target | Specification | 1.1 (run 16) | 1.2 (run 23) | Judged by | State |
|---|---|---|---|---|---|
| clk_eng 1.125 GHz, clk_wfm 900 MHz, shift 100 MHz | setup at least +20 ps, hold at least +3 ps, every mode and corner | setup +32.1 ps (func, SS), hold +11.2 ps (FF) | setup +32.1 ps (func, SS), hold +6.7 ps (FF) | signoff slack | met |
| Port budgets 355, 555, 445 ps | SDC no easier than the specification | sdc 30 of 30, port skew 11.9 ps | sdc 30 of 30, port skew 31.9 ps (at most 44.4) | signoff sdc and clocks | met |
| Throughput 384 per 512 cycles | bench_samples_per_kcycle at least 750 | 750 | 750 | signoff bench (workload run) | met |
| Static IR 3% at 1.25 x power | ir_drop_pct at most 2.4, VSS at most 2.26 | VDD_DSP 1.80%, VSS 2.25%, VDD_AO 0.93% | VDD_DSP 1.80%, VSS 2.25%, VDD_AO 0.86% | signoff ir | met (estimate) |
| Power at the workload (SS) | at most 108.0 mW | 104.18 mW (clock 6.76 mW) | 104.51 mW (clock 6.75 mW) | signoff power | met (estimate) |
| Placed cells | at most 75,000 | 71,203, of them 2,514 hold buffers | 73,091, of them 843 spares and 2,898 hold buffers | signoff placed_cells | met |
| Cell area | at most 13,400 um2 | 12,545 um2 | 12,728 um2 | signoff cell_area_um2 | met |
| Signals on M1 to M7 | routing top layer M7 | 0 router violations | 0 router violations | signoff routing | met |
| Insertion 350 ps, skew 80 ps (clk_eng, SS) | own clock check, every sink | 308.2 ps, 46.2 ps (FF 194.4, 26.1) | 328.8 ps, 61.2 ps (FF 210.5, 39.7), 74 spare flops among the sinks | make check-clocks | met |
| Utilization 54% at RTL freeze | own floorplan check, spares left out | 52.53%; rule is the frozen outline, 54.07% at freeze | 52.54%; rule is the frozen outline | make check-floorplan | met (specification, section 7.1) |
| Spare cluster within 20 um of each always-on unit | own floorplan check | no spares | at most 11.7 um (clamp row along the strip) | make check-floorplan | met |
| SLVT at most 35% of cells | own SLVT check | 2.05% | 1.93% | make check-slvt | met |
| Coefficient read at most five gates | own gate count | 3 (2 out, 1 back) | 4 (3 out, 1 back) | make check-coef-read | met |
| Scan shift through every chain | own scan simulation | 12 chains, 0 mismatches | 12 chains, 0 mismatches | make netsim-scan | met |
| No control output unknown after reset | own four-state simulation | none unknown | none unknown | make netsim-reset | met |
| DSP off: no always-on output or flop unknown, bypass and engine exact | own four-state simulation, final netlist | 0 of 4,950 always-on flops unknown, all cases exact, also with the rail lost mid-record | 0 of 4,950 always-on flops unknown, all cases exact, also with the rail lost mid-record (spare flops, with open outputs, not watched) | make netsim-power and netsim-loss | met |
| Base layers recorded | digest of every cell's place, fill included | none | 557,976 cells, check passes, fails with one cell moved | make check-base-digest | met |
| DRC and LVS | no class of error beyond a stock block's | pass, pass | pass, pass | signoff drc and lvs | met |
| Hand-off views read back | model within 5 ps of the block | 32 port figures a corner within 0.6 ps | 32 port figures a corner within 0.54 ps, and the copy with one arc 3% slower fails | make views-check | met (estimate) |
| About 54,000 placed cells | requirements | 64,204 synthesized, 71,203 placed (68,689 without hold buffers) | 64,204 synthesized, 73,091 placed (69,350 without spares and hold buffers) | signoff synth_cells, placed_cells | 1.3 times; see runs/synth_size.rst |

Known weaknesses, as found by the runs and their analysis:

- With the spares in place the clock tree is less balanced: the latest
  clk_eng sink is now a decoder register in the column (328.8 ps at
  SS, 21 ps inside the limit), port skew at clk_eng rose from 11.9 to
  31.9 ps (limit 44.4 ps), and hold at sign-off fell from +11.2 to
  +6.7 ps with 384 more hold buffers. The tree's change was read from
  the reports and not analysed further (runs/spare_cells.rst,
  section 5).
- VSS passes static IR at 2.2533%, inside the 2.4% limit and the
  release's 2.26% bound by under 0.01 points. The rest of the drop lies
  in the 64x64 register files' own M4 pins and the M5 straps over
  them; a denser M5 grid lowered it to an estimated 1.72% but brought
  back a pin-access fault that the ECO stage could not clear
  (runs/ir_grid.rst).
- The spare trial routed the change incrementally, so other nets may
  have moved, and it judged timing only: send_status and head_dsp were
  taken from the synthesized netlist's structure, and the change's
  function was neither simulated nor proved. Release 1.3 routes the
  change with every other net held and proves it equal to the changed
  RTL.
- Router pin access at the fakeregfile macros depends on the
  placement; the ECO stage reroutes marked nets but cannot steer a net
  off a failing access point.
- Hold is still repaired with estimated parasitics and a 15 ps margin;
  the kit's delay cells, hold repair in the ECO stage and scan segments
  through the delay lines were not tried (runs/power_recovery.rst,
  section 4).
- With ideal input transitions, as the timing model is written, hold
  from a scan input into the first flop of a DSP chain reads -15.1 ps
  at SS and -10.1 ps at FF on the release 1.2 layout (release 1.1:
  -6.2 and +1.2 ps); the block is signed off with the specification's
  BUFx2 driver, and a faster top-level driver needs that margin
  (doc/integration.rst, section 7).
- Four mutants survive the testbench in run 23 (28 of 30 caught, and
  18 of 20 in control logic with one more proved equivalent): a stuck
  power-sequencer state bit that keeps the DSP clock running while off
  (not visible at the ports, which the testbench may not look behind;
  the netlist power bench checks the stopped clock), an inverted write
  clock of a delay macro, an inverted segmenter half toggle, and an
  inverted reset value of the decoder's reject flag. The second and
  third were found equivalent at the ports by analysis and
  cycle-by-cycle port traces, not by proof. The fourth survived in
  release 1.0 too; in run 16 the check's own rule had set it aside.
- Sign-off's rtl check proves 54,370 of 55,870 compare points; the
  other 1,500 (twiddle products) rest on 20,000 random cycles.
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
| `flow/` | one Tcl script per layout stage, the bump map and the settings |
| `scripts/` | own checks, power feed points, IR diagnosis and maps, power-class and hold-buffer analysis, spare trial, base-layer digest, pin table, twiddle table generator, pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits, the pending list and the base-layer digest |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The build needs the tools listed in `tools/README.rst` (synthesis,
place and route, simulation and equivalence) and the machine's
`signoff` command, which is the project's sign-off. Results go to
`build/`, which may be a link to a scratch disk.

    make              # synthesis to GDS, the floorplan check and the feed points
    make ci           # the test command: everything that CI runs
    make early        # early sign-off on the placed layout
    make signoff      # the whole level to GDS, the signoff command, own checks
    make views        # hand-off views into build/views
    make views-check  # read the views back and compare the timing model
    make picture      # layout picture, hold-buffer map, spare map and strap picture
    make spare-trial  # the first metal-only change on the spares, in a scratch folder
    make check-base-digest  # the final layout against the recorded base layers

`.ci/run` installs what it needs and runs `make ci`: the model's
self-check and case check, `signoff run signoff/demb.toml --only
lock,design,bench,coverage,mutants`, the flow through placement (which
fails on an unconstrained endpoint, an unmatched constraint, an illegal
macro or an unconnected supply), equivalence of the placed netlist with
the RTL, `signoff run --early` on the placed layout, and the floorplan
rules check with its two negative tests (a mirrored macro, and the
always-on spares moved into a corner).

`make signoff` runs, after the command, the project's own checks of
what the command does not measure: the floorplan rules, clock insertion
and skew over every sink with the macro clock pins, the SLVT share,
the coefficient read's gate count, and the scan shift, reset,
power-cycle and rail-loss simulations on the final netlist with their
fault copies (`tools/netsim.mk`), and the final layout against the
recorded base layers with its copy of one cell moved. `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release
bars. The block is one flat level, so no flat-timing script across
levels is needed. The integration notes for the top-level owner are in
`doc/integration.rst`.
