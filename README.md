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

The picture shows the final layout of release 1.1, drawn from its DEF
by `scripts/picture_layout.py`: standard-cell density in grey, the
eleven macros in orange, the fenced DSP region in blue, and the
always-on column (with the two coefficient macros) and strip in green.

## Status

Release 1.1 is commit c983083, made on 2026-12-24. It takes power,
cells and area out of release 1.0 without changing the function, the
outline, the pins or any target, and is **signed off**: `make signoff`
from a clean checkout of commit 8c9ac19 (run 16; c983083 adds only the
figures that this run recorded and the records) ended `SIGNOFF PASS`
with 28 checks passed in all three modes (func, bypass, shift) at every
corner, and every own check of the project passed on the same final
layout and netlist. At c983083, `signoff run --release` ended
`SIGNOFF PASS` (run 17), and the hand-off views were built and read
back; `signoff/pending` is empty. Release 1.0 stays buildable from its
commit, 841f6cb. The power recovery is recorded in
runs/power_recovery.rst.

The table gives each target against its measured figure in both
releases, from run 12 (1.0) and run 16 (1.1); figures that rest on the
macros' typical-only views are estimates.

| Target | Specification | 1.0 (run 12) | 1.1 (run 16) | Judged by | State |
|---|---|---|---|---|---|
| clk_eng 1.125 GHz, clk_wfm 900 MHz, shift 100 MHz | setup and hold slack at least 0, every mode and corner | setup +30.5 ps (func, SS), hold +6.9 ps (FF) | setup +32.1 ps (func, SS), hold +11.2 ps (FF) | signoff slack | met |
| Port budgets 355, 555, 445 ps | SDC no easier than the specification | sdc 30 of 30, port skew 29 ps | sdc 30 of 30, port skew 11.9 ps | signoff sdc and clocks | met |
| Throughput 384 per 512 cycles | bench_samples_per_kcycle at least 750 | 750 | 750 | signoff bench (workload run) | met |
| Static IR 3% at 1.25 x power | ir_drop_pct at most 2.4 | VDD_DSP 1.81%, VSS 2.26%, VDD_AO 0.74% | VDD_DSP 1.80%, VSS 2.25%, VDD_AO 0.93% | signoff ir | met (estimate) |
| Power at the workload (SS) | release 1.1: at most 108.0 mW | 113.3 mW (clock 15.4 mW) | 104.2 mW (clock 6.8 mW) | signoff power | met (estimate) |
| Placed cells | release 1.1: at most 75,000 | 80,907, of them 8,956 hold buffers | 71,203, of them 2,514 hold buffers | signoff placed_cells | met |
| Cell area | release 1.1: at most 13,400 um2 | 13,864 um2 | 12,545 um2 | signoff cell_area_um2 | met |
| Signals on M1 to M7 | routing top layer M7 | 0 router violations | 0 router violations | signoff routing | met |
| Insertion 350 ps, skew 80 ps (clk_eng, SS) | own clock check, every sink | 330.4 ps, 44.2 ps | 308.2 ps, 46.2 ps (FF 194.4, 26.1) | make check-clocks | met |
| Utilization 54% at RTL freeze | own floorplan check | 54.11% | 52.53%; rule is the frozen outline, 54.07% at freeze | make check-floorplan | met (specification, section 7.1) |
| SLVT at most 35% of cells | own SLVT check | 5.55% | 2.05% | make check-slvt | met |
| Coefficient read at most five gates | own gate count | 3 | 3 (2 out, 1 back) | make check-coef-read | met |
| Scan shift through every chain | own scan simulation | 12 chains, 0 mismatches | 12 chains, 0 mismatches | make netsim-scan | met |
| No control output unknown after reset | own four-state simulation | none unknown | none unknown | make netsim-reset | met |
| DSP off: no always-on output or flop unknown, bypass and engine exact | own four-state simulation, final netlist | pass, also with the rail lost mid-record | 13,846 DSP nets forced unknown, 0 of 4,950 always-on flops unknown, all cases exact, also with the rail lost mid-record | make netsim-power and netsim-loss | met |
| DRC and LVS | no class of error beyond a stock block's | pass, pass | pass, pass | signoff drc and lvs | met |
| Hand-off views read back | model within 5 ps of the block | 32 port figures a corner within 0.6 ps | 32 port figures a corner within 0.6 ps | make views-check | met (estimate) |
| About 54,000 placed cells | requirements | 66,900 synthesized, 80,907 placed (71,951 without hold buffers) | 64,204 synthesized, 71,203 placed (68,689 without hold buffers) | signoff synth_cells, placed_cells | 1.3 times; see runs/synth_size.rst |

Known weaknesses, as found by the runs and their analysis:

- VSS passes static IR with 0.15 points of margin. The rest of the drop
  lies in the 64x64 register files' own M4 pins and the M5 straps over
  them; a denser M5 grid lowered it to an estimated 1.72% but brought
  back a pin-access fault at the overlap buffer's macro that the ECO
  stage could not clear (runs/ir_grid.rst). Release 1.1 took no
  macro power out, so the drop hardly moved.
- Router pin access at the fakeregfile macros depends on the
  placement; the ECO stage reroutes marked nets but cannot steer a net
  off a failing access point.
- Hold is still repaired with estimated parasitics and a 15 ps margin,
  although the flow's extracted figure now lies within 0.2 ps of
  sign-off's; the kit's delay cells, hold repair in the ECO stage and
  scan segments through the delay lines were not tried
  (runs/power_recovery.rst, section 4).
- With ideal input transitions, as the timing model is written, input
  hold at `scan_in[0]` reads -6.2 ps at SS; the block was signed off
  with the specification's BUFx2 driver (doc/integration.rst,
  section 7).
- Three mutants survive the testbench: a stuck power-sequencer state
  bit that keeps the DSP clock running while off (not visible at the
  ports, which the testbench may not look behind; the netlist power
  bench checks the stopped clock), an inverted write clock of a delay
  macro and an inverted segmenter half toggle. The last two were found
  equivalent at the ports by analysis and cycle-by-cycle port traces,
  not by proof. A fourth, an inverted reset value of the decoder's
  reject flag, survived in release 1.0 and was set aside by the
  mutant check's own rule in run 16.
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
| `scripts/` | own checks, power feed points, IR diagnosis and maps, power-class and hold-buffer analysis, pin table, twiddle table generator, pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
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
    make picture      # layout picture, hold-buffer map and strap picture

`.ci/run` installs what it needs and runs `make ci`: the model's
self-check and case check, `signoff run signoff/demb.toml --only
lock,design,bench,coverage,mutants`, the flow through placement (which
fails on an unconstrained endpoint, an unmatched constraint, an illegal
macro or an unconnected supply), equivalence of the placed netlist with
the RTL, `signoff run --early` on the placed layout, and the floorplan
rules check and its negative test.

`make signoff` runs, after the command, the project's own checks of
what the command does not measure: the floorplan rules, clock insertion
and skew over every sink with the macro clock pins, the SLVT share,
the coefficient read's gate count, and the scan shift, reset,
power-cycle and rail-loss simulations on the final netlist with their
fault copies (`tools/netsim.mk`). `SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release
bars. The block is one flat level, so no flat-timing script across
levels is needed. The integration notes for the top-level owner are in
`doc/integration.rst`.
