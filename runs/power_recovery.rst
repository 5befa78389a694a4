.. ====================================================================
.. power_recovery.rst
.. Power and area recovery of release 1.1
.. ====================================================================

===========================
Release 1.1 Power Recovery
===========================

1. Starting point
=================

Release 1.0 (commit 841f6cb, runs 12 and 13) drew 113.3 mW at the
workload at the slow corner, with 80,907 placed cells and 13,864 um2 of
cell area. Release 1.1 aims at 108.0 mW, 75,000 cells and 13,400 um2
without any change to the function, the outline, the pins or another
target. The analysis below was made on sign-off's own reports of run
13 (power instance report, workload activity, final DEF and FF
parasitics) by ``scripts/power_classes.py`` and
``scripts/hold_buffers.tcl`` with ``scripts/hold_summary.py``.

The table gives the standard-cell power by class. The macros take a
further 71.8 mW, which is fixed by their views and the specification's
estimates.

.. table:: Power by class, release 1.0 (mW, workload, SS)

   ==============  ======  ========  =========  =======  =====
   Class           Cells   Internal  Switching  Leakage  Total
   ==============  ======  ========  =========  =======  =====
   clock buffers   1,549   4.57      5.15       0.60     10.32
   clock gates     2,942   3.51      1.05       0.50     5.05
   scan flops      18,134  10.07     1.57       0.08     11.72
   hold buffers    8,956   0.45      0.18       0.01     0.63
   other logic     49,284  5.66      7.89       0.22     13.77
   ==============  ======  ========  =========  =======  =====

Clock buffers and gates are sign-off's ``clock_power_mw`` of 15.36 mW
exactly. Every inferred gate had five to eight flops behind it,
because synthesis sized the gates by drive, and an ICGx1 clock input
(2.1 fF) loads the tree more than six flop clock pins (0.45 fF each).
The tree builder also put a BUFx12f behind 1,114 of the gates, each
driving five or six flops (3.07 mW together). The tree had 1,570
buffers on clk_eng, 1,513 of them leaf buffers, at depths 9 to 12.

The hold buffers served 8,231 endpoints, as the next table shows. The
cause is the clock skew between launch and capture in 7,464 of them:
at the fast corner an SDFHx1 clock-to-QN of about 40 ps clears the SI
hold time, the 8 ps uncertainty and the 15 ps margin when both flops
share a leaf, but not with the 29 ps that capture ran late on average.
The scan chains were stitched by location before the tree existed, so
almost every link crossed leaves. Three quarters of the endpoints lay
in the delay lines u_line64, u_line32 and u_line16 of both FFTs.

.. table:: Hold endpoints by class and cause, release 1.0

   ========  =========  =====  ======  =========
   Class     Endpoints  Skew   Margin  Intrinsic
   ========  =========  =====  ======  =========
   scan in   4,890      4,644  144     102
   data (D)  2,757      2,736  19      2
   macro     82         32     50      0
   other     502        52     318     132
   ========  =========  =====  ======  =========

Margin means the path meets 0 ps without its buffers but not the
uncertainty and margin; intrinsic means it misses 0 ps without them.
The copy of the layout picture with hold buffers marked in red is
``runs/img/layout_hold_1_0.png``.

By enable duty, 580 gates were open over 90% of the workload (1.71 mW
of their own, mostly the FFT delay lines, which shift on every valid
sample). Removed, their 3,346 flops would each need a hold multiplexer,
so they stay. The three gates of the power sequence (the DSP root gate
and the coefficient macros' gates) are open through the whole workload
and are left out of every ranking.

2. Fixes
========

Attempt 1 (run 14) put both causes right in one run.

- Synthesis gates at most 32 bits, one word, behind each gate
  (``-max_bits 32`` in ``tools/synth.tcl``): 575 gates in place of
  2,942, and 64,215 synthesized cells in place of 66,911.
- After the tree, each scan chain is reordered by clock leaf
  (``flow/scan_reorder.tcl``), keeping its flops, head and end. The
  twelve chains span 1,023 leaves, so about a thousand links still
  cross leaves.

Sign-off's power and slack checks on the routed candidate (run 14)
read 104.18 mW and +32.7 ps of setup slack, but hold of +2.6 ps at the
fast corner, under the 3 ps floor of this release. The three worst
paths ran from ``scan_in[6]``, ``scan_in[1]`` and ``scan_in[2]`` to the
first flop of their chains. The flow's extracted report had 9.9 ps on
the same path. The port budgets count from the mean clock arrival at
the port registers, which the SDC takes when it is read, and the route
and finish sessions read it before any parasitics existed: the
reference pin's arrival was 160.7 ps there against 153.5 ps at
sign-off. Read again after the parasitics, the same session gave
154.1 ps and 3.2 ps of slack.

Attempt 2 (run 15) reads the SDC again after each parasitic estimate
and after extraction. Hold at sign-off became +11.2 ps against the
flow's 11.4 ps, so the flow now sees what sign-off sees.

.. code-block:: text

   run 14  figures: power_mw=104.18 period_ns=0.888 setup_slack_ns=0.032713 hold_slack_ns=0.00261
   run 15  figures: power_mw=104.18 period_ns=0.888 setup_slack_ns=0.032091 hold_slack_ns=0.011188

3. Result
=========

The table compares release 1.0 with the candidate of run 15, which is
the layout of release 1.1. Sign-off figures are from its power and
slack checks, cell counts from the final DEF without fill and tap
cells.

.. table:: Before and after

   =======================  ==============  ==============
   Figure                   1.0 (run 13)    1.1 (run 15)
   =======================  ==============  ==============
   power                    113.3 mW        104.2 mW
   clock power              15.36 mW        6.76 mW
   sequential / combinat.   11.76 / 14.40   11.70 / 13.93
   placed cells             80,907          71,203
   hold buffers             8,956           2,514
   clock gates              2,942           575
   clock buffers            1,549           882
   cell area                13,864 um2      12,545 um2
   setup / hold slack       +30.5 / +6.9    +32.1 / +11.2
   clk_eng insertion, skew  330.4, 44.2 ps  308.2, 46.2 ps
   SLVT share               5.55%           2.05%
   utilization (check)      54.11%          52.53%
   =======================  ==============  ==============

On the layout of run 14 the hold analysis finds 2,009 endpoints: 469 scan
inputs, 773 D pins (the delay-line links between words, whose words now
sit behind different gates), 279 macro pins and 488 others. In run 14 the new
gates cost 0.99 mW, and 126 of them are still open over 90% of the
workload. The 562 BUFx12f behind the gates take 2.75 mW.

The utilization falls below the 54% band, because the gates leave the
synthesized netlist. The floorplan check now holds the frozen outline
and its freeze figure of 54.07% as its rule below the band
(specification, section 7.1); no cell was added.

4. Not done or not checked
==========================

- The kit's delay cells (HB1xp67 to HB4xp67) were not tried in hold
  repair, and no trial route of their pins was made.
- Hold is still repaired in the flow with estimated parasitics and a
  15 ps margin. The measured gap from the flow's extracted figure to
  sign-off's is now 0.2 ps, so a lower margin or a repair in the ECO
  stage on extracted parasitics could remove more buffers. Neither was
  run.
- Delay lines shifting through their own D pins as scan segments were
  not tried.
- The BUFx12f behind each gate was not resized.
- No RTL was changed.
- ``scripts/power_classes.py`` stops on a cut-off line and on a cell of
  no known class; ``scripts/hold_buffers.tcl`` stops on a layout
  without hold buffers. Its checks for a buffer without an endpoint and
  for an unparsed timing value were not seen to fail.

.. code-block:: text

   power_classes: build/analysis/broken/truncated.tsv:200000: 4 fields, 6 expected
   power_classes: build/analysis/broken/unknown_cell.tsv:400000: cell FILLER_GENERIC of FILLER_77_898 is of no known class
   FAIL no hold buffers (hold*) in the layout

5. Clean sign-off run
=====================

Run 16 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
of commit 8c9ac19, which holds every fix above. It took 39 minutes and
ended ``SIGNOFF PASS demb: 28 passed`` (not applicable: frozen,
antenna, rebuilt, levels, faults, and record, which ``--record``
renews). Every own check passed on the same final layout and netlist.
Its final DEF is byte for byte that of run 15, so the flow repeats
exactly.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 504 s
   PASS  ir           3 of 3 items passed, 1221 s
   figures: ... cell_area_um2=12545 wire_length_um=3.9435e+05 power_mw=104.18 period_ns=0.888 setup_slack_ns=0.032091 hold_slack_ns=0.011188 ...
   SIGNOFF PASS demb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table gives the release 1.1 targets and the floors kept from
release 1.0, with the figures of run 16.

.. table:: Targets and floors, run 16

   ===============================  ================  ===============================
   Figure                           Bound             Run 16
   ===============================  ================  ===============================
   power_mw (workload, SS)          at most 108.0     104.18
   placed_cells                     at most 75,000    71,203 (2,514 hold buffers)
   cell_area_um2                    at most 13,400    12,545
   setup slack, every mode, corner  at least +20 ps   +32.1 ps (func, SS)
   hold slack, every mode, corner   at least +3 ps    +11.2 ps (func and shift, FF)
   clk_eng insertion, skew (SS)     350, 80 ps        308.2 ps, 46.2 ps
   IR VDD_DSP / VSS / VDD_AO        2.4%, VSS 2.26%   1.80% / 2.25% / 0.93%
   SLVT share                       at most 35%       2.05%
   throughput                       at least 750      750
   DRC, LVS, routing on M1 to M7    pass              pass, pass, 0 router violations
   ===============================  ================  ===============================

VDD_AO rose from 0.74% to 0.93%, at the clock buffer of coefficient set
1, which is now the worst point of that net; it stays far under its
limit. The mutant check caught 28 of 30 mutants of all kinds and 19 of
20 control mutants, against 18 of 20 in release 1.0, on the same RTL
and testbench; the survivors are 4, 26 and 100 of release 1.0, and
110 was set aside by the command's own rule this time. The own checks
read insertion 308.2 ps and skew 46.2 ps at SS (194.4 ps and 26.1 ps at
FF), 3 gates on the coefficient read, 12 chains shifted without a
mismatch, and passing reset, power-cycle and rail-loss simulations,
each fault copy found by its own failure.

Sign-off's equivalence check passed with a note that 1,500 of its
55,870 compare points (from ``u_dsp.u_fwd.u_twiddle128.im_side_lower``
on) rest on 20,000 random cycles rather than on proof, and that scan
outputs are compared only with ``scan_en`` at 0.

The hand-off views were built from the same layout and read back:
16 port figures a corner in each of the router and the open timer lie
within 0.6 ps (SS, TT) and 0.44 ps (FF) of the block, and the
negative copy fails as required.

6. Release run
==============

Run 17 is ``signoff run signoff/demb.toml --release`` on the same
checkout at commit c983083, which adds only the recorded figures and
the records to 8c9ac19. It took 22 minutes and ended as below; the
recorded figures were compared and matched. The worst port skew was
11.9 ps (func, FF, clk_eng), against 44.4 ps allowed and 29 ps in
release 1.0.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS demb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
