# Cacique-DEMB

Cacique-DEMB is the mixed-mode de-embedding engine of a scope
acquisition ASIC, one per differential channel pair. It reads records
back from acquisition memory on a 32-bit stream, removes the fixture's
skew and crosstalk by overlap-save filtering through a 512-point FFT, a
2x2 complex mode matrix per bin and an inverse FFT, and returns 16-bit
differential and common-mode samples on a 32-bit stream. It is built in
ASAP7 with 11 SRAM macros. The DSP region is on VDD_DSP, a supply that
the chip switches off, and an always-on strip and column on VDD_AO hold
the decoder, the coefficient macros, the output FIFO, the power
sequencer and a bypass that forms differential and common mode from
the raw legs. Two grades are built from the same RTL: level `demb` at
1.125 GHz clk_eng and 900 MHz clk_wfm, and level `demb_fast` at
1.25 GHz and 1.0 GHz.

![Final layout](doc/layout.png)

The final layout of level `demb` (run 37, drawn from its DEF by
`scripts/picture_layout.py`) shows standard-cell density in grey, the
macros in orange, the fenced DSP region in blue, and the always-on
column and strip in green. Level `demb_fast` has the same floorplan.

## Targets and results

The table gives each target against the measured figures of both
grades. Where the targets differ, the one of `demb_fast` follows the
slash. Level `demb` is release 2.0 byte for byte, so its figures are
those of run 37, and runs 53 to 55 rebuilt the same final DEF. The
figures of `demb_fast` come from run 54 (runs 53 and 55 read the same).
The static drop limit is the specification's 2.4% on every net, and the
lower drop targets are the project's own. Power and drop rest on typical-only macro views
and are estimates.

| Figure | Target | `demb`, run 37 | `demb_fast`, run 54 |
|---|---|---|---|
| Setup slack, worst mode (SS) | at least +20 ps | +39.9 ps (func) | +28.3 ps (func) |
| Hold slack, worst mode (FF) | at least +3 ps | +9.6 ps | +9.1 ps (bypass) |
| Power at the workload (SS) | at most 104.51 / 120 mW | 104.16 mW | 114.16 mW |
| Placed cells | at most 73,091 / 75,000 | 71,103 | 74,860 |
| Cell area | at most 12,728 / 13,000 um2 | 12,559 um2 | 12,887 um2 |
| Utilization, spares left out | at most 54% | 52.51% | 53.37% |
| Port skew at clk_eng | at most 20 ps | 18.7 ps | 15.7 ps |
| clk_eng insertion, skew (SS) | at most 310, 50 ps | 292.6, 44.5 ps | 278.0, 35.7 ps |
| clk_wfm insertion, skew (SS) | at most 127.4, 3.5 / 130, 10 ps | 119.0, 3.2 ps | 125.0, 5.3 ps |
| Static drop, VDD_DSP | at most 2.4 / 2.0% | 2.17% | 1.45% |
| Static drop, VSS | at most 2.26 / 2.0% | 2.2525% | 1.81% |
| Static drop, VDD_AO | at most 2.4 / 1.2% | 0.95% | 0.64% |
| Hold cells | at most 2,000 | 1,460 | 1,054 |
| Scan-input hold, ideal driver, SS / FF | at least +3 ps | +55.4 / +19.9 ps | +55.9 / +13.9 ps |
| SLVT share of cells | at most 35% | 1.99% | 2.44% |
| Coefficient read | at most 5 cells | 5 cells | 3 cells |
| Throughput, samples per 1,000 cycles | at least 750 | 750 | 750 |
| DRC, LVS | no class beyond a stock block's | pass, pass | pass, pass |

## Status

Release 2.2.1 is commit 6521568, and both levels are signed off. It
adds own checks and documents and changes neither layout. `make
signoff` from a clean checkout of a05d1d9 (run 55) ended `SIGNOFF PASS
demb` and `SIGNOFF PASS demb_fast`, and every own check of both levels
passed. Its `--release` repeat from a clean checkout of 6521568 (run
56) ended the same. CI passed in 9.5 min at 6521568. `signoff/pending`
is empty. Both final
DEFs are release 2.2's (1efd218, runs 53 and 54), and level `demb`'s is
release 2.0's (sha256 c5287518...). The release history, how each grade
was closed and the spare cells are in `doc/releases.rst`.

## Open items

No target of the sign-off configurations is missed. These stay open,
and `doc/releases.rst`, section 7, gives the whole list with its
records:

- The requirements name about 54,000 placed cells. Level `demb` places
  71,103, because only the 512-point transform reaches the throughput
  goal, and stays within the specification's 108,000-cell limit.
- The fast grade's VSS drop is 0.19 points under its 2.0% goal, and
  its placed cells stand 140 under the goal, so a new placement has
  little room. The grid margin is drawn after the tree for that reason.
- Sign-off's DRC samples a fifth of the die. Of the fast grade's 13
  new rail-stack straps, two lay in a window of the recorded draws
  (and passed), so the others rely on the grid builder's own rules.
- At the fast grade clk_wfm meets its target by 5.0 ps, judged after
  the tree on placement estimates.
- Both grades' timing models rest on typical-only macro views, so
  their read-back is an estimate.
- Four mutants survive. Analysis and random runs argue that none can
  be seen at the ports, but no proof does.
- In the three reset runs status bit 21 is compared with the model
  only, because a clk_wfm reset drops status beats inside the FIFO.
- At level `demb` VSS is within 0.01 points of its 2.26% bound, and the
  coefficient read is at its five-cell bound.
- The routed hold stage times func and shift only, because bypass at
  FF read the slow libraries in a three-mode session.
- The always-on spare flops are hung on the tree by the flow, not
  balanced by the tree builder.
- Router pin access at the register-file macros depends on the
  placement, and the marker ECO cannot steer a net off a failing
  access point.
- The port arcs moved with the 2.0 tree, so 1.3 views are not valid
  for it, and ideal-driver input hold rests on the flow's extraction.
- Sign-off's rtl check compares the twiddle products on random cycles
  only.
- The DSP path resolves about 9 of 12 input bits, and the always-on
  region is placed at about a third of its area because of the
  coefficient macro column.

## Building and testing

The build needs the tools that `tools/README.rst` lists, with the step
that each runs, and the machine's `signoff` command, which is the
project's sign-off: a level is signed off only when it ends
`SIGNOFF PASS`. Results go to `build/`, which may be a link to a
scratch disk.

    make              # every level to GDS, with the floorplan check
    make ci           # everything that CI runs
    make early        # early sign-off on the placed layout
    make signoff      # every level to GDS, the signoff command and every own check
    make views        # hand-off views into build/LEVEL/views
    make views-check  # read the views back and compare the timing model
    make picture      # layout picture, hold map, spare map and strap picture

A target takes one level, `demb` unless `LEVEL=demb_fast` is given, and
`make` and `make signoff` run every level, or those in `LEVELS`. Each
level's settings are in `flow/levels/` and its sign-off configuration
in `signoff/`. CI runs `.ci/run`, which installs make and numpy where
they are missing and runs `make ci`. After the command, `make signoff`
runs the project's own checks of what it does not measure (floorplan,
pins, clock insertion and skew, SLVT share, coefficient read, hold
cells, scan-input hold, the netlist simulations, the views read back,
the LEF against release 2.0's abstract, the base layers and the drop
per net), most also on a copy made to fail. The integration notes are
in `doc/integration.rst`.

| Folder | Contents |
|---|---|
| `rtl/`, `macros/` | Verilog RTL (top `demb`) and the SRAM simulation models |
| `model/`, `tests/`, `tb/` | reference model, cases, netlist benches and the testbench |
| `constraints/` | SDC per mode and the UPF |
| `flow/`, `scripts/` | layout scripts and settings, own checks and pictures |
| `tools/` | everything that names the tools |
| `signoff/` | sign-off configurations, limits, pending list, base-layer digest |
| `doc/`, `runs/` | specification, interface, integration notes, review, releases, run records |
