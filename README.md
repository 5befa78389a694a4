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

![Placed layout](doc/layout.png)

The picture shows the placed design of commit 2ea3a4e: the DSP region
(grey, nine macros along the north edge), the always-on strip along the
south edge and the always-on column at the west end with the two
coefficient macros, and the M8/M9 power straps.

## Status

The block is **not signed off**. One whole run of the `signoff`
command on the routed layout of commit 2ea3a4e passed 27 checks in all
three modes (func, bypass, shift) and failed one: static IR drop, on
all three supplies. The project's own checks passed on the same final
layout. The RTL is frozen at that commit (outline and rules in
`runs/index.rst`). The table gives each target against what was
measured, and the run that measured it; every figure comes from commit
2ea3a4e, and figures that rest on the macros' typical-only views are
estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| clk_eng 1.125 GHz, clk_wfm 900 MHz, shift 100 MHz | setup and hold slack at least 0, every mode and corner | setup +33.0 ps, hold +0.6 ps (FF) | signoff, slack | met, hold margin thin |
| Port budgets 355, 555, 445 ps | SDC no easier than the specification | sdc 30 of 30, port skew 37 ps | signoff, sdc and clocks | met |
| Throughput 384 per 512 cycles | bench_samples_per_kcycle at least 750 | 750.0 | signoff, bench (workload run) | met |
| Static IR 3% at 1.25 x power | ir_drop_pct at most 2.4 | VDD_DSP 7.93%, VSS 5.95%, VDD_AO 2.59% at 113.7 mW | signoff, ir | **open** (signoff/pending) |
| Signals on M1 to M7 | routing top layer M7 | no signal wire above M7, 0 router violations | signoff, routing | met |
| Insertion 350 ps, skew 80 ps (clk_eng, SS) | own clock check, every sink | 231.1 ps, 51.2 ps (FF 145.9, 36.6) | make check-clocks | met |
| Utilization 54% | own floorplan check | 54.07% at the floorplan | make check-floorplan | met |
| SLVT at most 35% of cells | own SLVT check | 5.9% | make check-slvt | met |
| Coefficient read at most five gates | own gate count | 4 (3 out, 1 back) | make check-coef-read | met |
| Scan shift through every chain | own scan simulation | 12 chains, 0 mismatches | make netsim-scan, final netlist | met |
| No control output unknown after reset | own four-state simulation | none unknown | make netsim-reset, final netlist | met |
| DSP off: no always-on output or flop unknown, bypass and engine exact | own four-state simulation, final netlist | 13,846 DSP nets forced unknown, 0 always-on flops unknown, all cases exact | make netsim-power, final netlist | met |
| DRC and LVS | no class of error beyond a stock block's | pass, pass | signoff, drc and lvs | met |
| About 54,000 placed cells | requirements | 66,900 synthesized, 78,526 placed | synthesis and sign-off | 1.45 times placed; see runs/synth_size.rst |

Open items stand in `signoff/pending` with their figures, and the run
records in `runs/` give causes and next steps. Known weaknesses: hold
passes at the fast corner by 0.6 ps; the DSP path resolves about 9 of
the 12 input bits (specification, section 2.10); the always-on region
is placed at about a third of its area because of the coefficient
macro column. The rail-loss variant of the power simulation was run on
the final netlist of commit 11a6e2c, whose logic is that of 2ea3a4e,
and not again on 2ea3a4e.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file; `demb` is the top |
| `macros/` | simulation models of the kit's SRAM and register-file macros |
| `model/` | bit-accurate reference model, its self-check and the case generator |
| `tests/cases/` | generated stimulus and expected output of the testbench |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `constraints/` | SDC for the func, bypass and shift modes, and the UPF |
| `flow/` | one Tcl script per layout stage, the bump map and the settings |
| `scripts/` | floorplan check, power feed points, twiddle table generator, picture |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |

## Building and testing

The build needs the tools listed in `tools/README.rst` (synthesis,
place and route, simulation and equivalence) and the machine's
`signoff` command, which is the project's sign-off. Results go to
`build/`, which may be a link to a scratch disk.

    make            # synthesis to GDS, the floorplan check and the feed points
    make ci         # the test command: everything that CI runs
    make early      # early sign-off on the placed layout
    make signoff    # the whole level to GDS, the signoff command, own checks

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
the coefficient read's gate count, and the scan shift, reset and
power-off simulations on the final netlist (`tools/netsim.mk`). The
block is one flat level, so no flat-timing script across levels is
needed.
