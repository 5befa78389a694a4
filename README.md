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

The picture shows the placed design of commit e167b5b: the DSP
region (grey, nine macros along the north edge), the always-on strip
along the south edge and the always-on column at the west end with the
two coefficient macros, and the M8/M9 power straps.

## Status

The block is **not signed off**. The RTL, the reference model, the
testbench, the constraints and the flow through placement are complete;
clock tree, routing, the GDS and a whole sign-off run are open. The
table gives each target of the specification against what was measured,
and the run that measured it. Figures come from commit e167b5b.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| clk_eng 1.125 GHz, clk_wfm 900 MHz, shift 100 MHz | setup and hold slack at least 0, every mode and corner | placed: WNS +43.9 ps, TNS 0 at SS in func (estimated parasitics) | flow, placement | open: no sign-off timing yet |
| Port budgets 355, 555, 445 ps | SDC no easier than the specification | sdc 30 of 30 | early sign-off on the placed layout | met in the early check |
| Throughput 384 per 512 cycles | bench_samples_per_kcycle at least 750 | 750.0 | sign-off bench, run workload | met |
| Static IR 3% at 1.25 x power | ir_drop_pct at most 2.4 | not measured | | open |
| Signals on M1 to M7 | routing top layer M7 | set in the flow; sign-off routing check not run | | open |
| Insertion 350 ps, skew 80 ps (clk_eng, SS) | own clock check | not measured on a committed layout | | open |
| Utilization 54% | own floorplan check | 54.07% at the floorplan, 54.80% after repair | make check-floorplan | met |
| SLVT at most 35% of cells | own SLVT check | 0% (placed, before the tree) | make check-slvt | open until the final netlist |
| Coefficient read at most five gates | own gate count | 4 (3 out, 1 back) | make check-coef-read | met on the placed netlist |
| Scan shift through every chain | own scan simulation | 12 chains, 0 mismatches | make netsim-scan, placed netlist | met on the placed netlist |
| No control output unknown after reset | own four-state simulation | none unknown | make netsim-reset, placed netlist | met on the placed netlist |
| Power-off simulation | own four-state simulation | no always-on flop unknown, all cases exact; scan_out unknown (since fixed) | make netsim-power, placed netlist before the scan fixes | open on the final netlist |
| About 54,000 placed cells | requirements | 66,214 synthesized, 69,843 placed | synthesis and placement records | 1.2 times; see runs/synth_size.rst |

Open items, each with its figure, are listed in `signoff/pending`; run
records are in `runs/`.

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

    make            # synthesis, floorplan, placement and the floorplan check
    make ci         # the test command: everything that CI runs
    make early      # early sign-off on the placed layout

`.ci/run` installs what it needs and runs `make ci`: the model's
self-check and case check, `signoff run signoff/demb.toml --only
lock,design,bench,coverage,mutants`, the flow through placement (which
fails on an unconstrained endpoint, an unmatched constraint, an illegal
macro or an unconnected supply), equivalence of the placed netlist with
the RTL, `signoff run --early` on the placed layout, and the floorplan
rules check and its negative test.

The block is one flat level, so no flat-timing script across levels is
needed.
