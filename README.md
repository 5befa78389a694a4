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

The final layout of level `demb` (runs 79 and 80, drawn from its DEF by
`make picture`) shows standard-cell density in grey, the macros in
orange, the fenced DSP region in blue, and the always-on column and
strip in green. Level `demb_fast` has the same floorplan.

## Targets and results

The table gives each target against the figures of release 3.1.1,
both levels from run 80 (commit 85fde63), which rebuilt run 79's
layouts. Where the targets differ, the one of `demb_fast` follows the
slash. Power and static drop are taken over
sustained de-embedding (segments 8 to 56 of the workload record), and
the drop limit is the specification's 2.4%, the requirements' 3% at
1.25 times that power. Lower drop targets are the project's own. Power
and drop rest on typical-only macro views and are estimates.

| Figure | Target | `demb` | `demb_fast` |
|---|---|---|---|
| Setup slack, worst mode (SS) | at least +20 ps | +28.6 ps | +24.0 ps |
| Hold slack, worst mode (FF) | at least +3 ps | +10.0 ps | +9.7 ps |
| Power, sustained (SS) | at most 107.55 / 120 mW | 107.30 mW | 118.07 mW |
| Placed cells | at most 73,091 / 75,000 | 71,195 | 74,710 |
| Cell area | at most 12,728 / 13,000 um2 | 12,583 um2 | 12,976 um2 |
| Utilization, spares left out | at most 54% | 52.76% | 53.54% |
| Port skew at clk_eng | at most 20 ps | 8.9 ps | 12.0 ps |
| clk_eng insertion, skew (SS) | at most 310, 50 ps | 291.0, 43.5 ps | 291.8, 30.9 ps |
| clk_wfm insertion, skew (SS) | at most 127.4, 3.5 / 130, 10 ps | 102.8, 2.5 ps | 82.6, 7.9 ps |
| Static drop, VDD_DSP | at most 2.4 / 2.0% | 1.41% | 1.46% |
| Static drop, VSS | at most 2.26 / 2.0% | 1.71% | 1.81% |
| Static drop, VDD_AO | at most 2.4 / 1.2% | 0.47% | 0.82% |
| Hold cells | at most 2,000 | 934 | 875 |
| Scan-input hold, ideal driver, SS / FF | at least +3 ps | +49.2 / +11.9 ps | +38.8 / +18.5 ps |
| SLVT share of cells | at most 35% | 1.97% | 2.00% |
| Coefficient read | at most 5 cells | 3 cells | 3 cells |
| Throughput, samples per 1,000 cycles | at least 750 | 750 | 750 |
| DRC, LVS | no class beyond a stock block's | pass, pass | pass, pass |
| Short-edge gaps, cut enclosure, whole die | none | 0, 0 | 0, 0 |

## Status

Release 3.1.1 routes both levels of release 3.1 again, to mend two
faults of its layouts that sign-off's DRC did not show. A grid strap
trimmed to the width of its cut left a V5 cut without enclosure at
level `demb`, and the rail stacks' M3 pads stood 20 nm from wires on
the next track at both levels, against the kit's 25 nm from a short
edge to a long one. `make signoff SIGNOFF_FLAGS=--record
TOOL_THREADS=7` from a clean checkout of 85fde63 (run 80) ended
`SIGNOFF PASS demb` and `SIGNOFF PASS demb_fast`, and every own check
of both levels passed, two new whole-die layout checks among them, so
both levels are signed off. Sign-off's DRC reads 77 of the die's 384
windows, and its layout deck has no rule for those gaps, so that item
stays open as a fault of the tool (`signoff/pending`), with the two
own checks standing in. No
`--release` repeat of run 80 was made. At the fast grade the power
bench runs in an open simulator, because the project's simulator
slowed on it (`tools/README.rst`, section 7). CI passed in 11 min at
85fde63, and later commits change documents only. The release history
and how each grade was closed are in `doc/releases.rst`. No ECO or
metal-only change applies to release 3.1.1, and the scripts of the
release 1.3 change stand at its commit (79d7204).

## Open items

`doc/releases.rst`, section 9, gives the whole list with its records:

- The requirements name about 54,000 placed cells. Level `demb` places
  71,195, because only the 512-point transform reaches the throughput
  goal, and stays within the specification's 108,000-cell limit.
- Level `demb`'s power is 107.30 mW against its 107.55 mW goal and the
  fast grade's cell area 12,976 um2 against 13,000. Small flow changes
  moved the fast grade's repairs by up to 67 um2.
- A record of two pairs through the fixture set can exceed the model's
  error limit at some seeds.
- Sign-off's DRC reads 77 of the die's 384 windows, and its deck has no
  rule for spacing at short edges or for cut enclosure by the upper
  metal. Own checks measure those over the whole die, and the deck's
  other rules run in the windows only.
- Both grades' timing models rest on typical-only macro views, so
  their read-back is an estimate.
- Four mutants survive. Analysis and random runs argue that none can
  be seen at the ports, but no proof does.
- The routed hold stage times func and shift only, because bypass at
  FF read the slow libraries in a three-mode session.
- Sign-off's rtl check compares the twiddle products on random cycles
  only.
- At the fast grade the power bench runs in an open simulator, because
  the project's simulator slowed on it. The cause of that slowing was
  not found (`tools/README.rst`, section 7).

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
the UPF on the final netlist, the LEF against release 2.0's abstract,
the base layers, the drop per net, and the spacing at short edges and
the cut enclosure over the whole die), most also on a copy made to
fail. The integration notes are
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
