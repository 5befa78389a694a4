.. ====================================================================
.. scan_inputs_2_0.rst
.. Scan input hold with an ideal driver, release 2.0
.. ====================================================================

=======================================
Scan Input Hold With an Ideal Driver
=======================================

1. Cause
========

The port budgets count the minimum input delay of 0 from the mean
clock arrival at the port registers. The first flop of a scan chain
is clocked later than that mean, by up to 21 ps at FF, and has about
7 ps of hold and 8 ps of hold uncertainty behind it, so the path from
a scan input needs more delay than its port buffer gives. Sign-off
times the ports with the BUFx2_ASAP7_75t_R driver of the budgets,
whose own delay covered the difference, while the timing model is
written without a driving cell. On the layout of release 1.2 the worst
hold slack with an ideal driver was -15.1 ps at SS and -10.1 ps at FF.

The head of the repository before the change (commit ee9517e, the
release 2.0 sources) was built to GDS and measured the same way. Its
worst path at FF, from the new check's report:

.. code-block:: text

   155.9 v input external delay
   185.3 v input3012/Y (BUFx2_ASAP7_75t_R)
   187.6 v u_dsp.u_fwd.u_line32.chain[6].line[3][8]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
   174.7   clock network delay (propagated)
     8.0   clock uncertainty
     6.9   library hold time
    -2.0   slack (VIOLATED)

2. Fix
======

Placement inserts one HB3xp67_ASAP7_75t_R delay cell behind the port
buffer of every scan input, at the buffer's place, right after the
ports are buffered (``flow/place.tcl``). The delay cell, and the net
between it and the port buffer, are held with the port buffers while
each repair runs (``hold_port_buffers`` in ``flow/supplies.tcl``), so
no later repair resizes or removes it. Every stage that repairs must
call that pair. Where the delay cell drives a long wire to its chain,
design repair adds a buffer behind it, which only adds delay.

``make check-scan-inputs`` times every scan input on the final layout
with extracted parasitics, in shift with the mode's SDC less its
driving cells and with ideal input transitions, at SS and FF, and
fails below +3 ps or where a scan input has no timed hold path. In
shift the kit's clock gate passes no rising edge while its test enable
is held high, so the check reads copies of the sequential views with
that arc's condition removed. ``make check-scan-inputs-negative``
removes the delay cells from a copy of the layout and joins their
loads to the port buffers, and the check must fail on it at both
corners.

One HB2xp67_ASAP7_75t_R was tried first on the same sources. It met
the floor by 13.3 ps at FF, which a change of the clock tree could
take, so the larger cell was kept.

3. Figures
==========

The table gives the worst hold slack at the scan inputs with an ideal
driver and a minimum input delay of 0, on the final layout with the
flow's extraction. Func and shift gave the same figures on both 2.0
layouts.

.. table:: Ideal-driver hold at the scan inputs

   ==========================  =====================  =====================
   Layout                      SS (ps)                FF (ps)
   ==========================  =====================  =====================
   release 1.2                 -15.1                  -10.1
   2.0 sources, no delay       +4.2 (scan_in[0])      -2.0 (scan_in[2])
   one HB2xp67 (trial)         +51.7 (scan_in[7])     +13.3 (scan_in[7])
   one HB3xp67                 +74.9 (scan_in[0])     +26.3 (scan_in[7])
   ==========================  =====================  =====================

The figures below compare the two builds of the 2.0 sources, before
and after the change. Sign-off's figures come from its slack check
alone, which passed all 63 items on both layouts. The flow's figures
are its own extracted ones, with the BUFx2 driver unless noted.

.. table:: Other figures, before and after

   ===============================================  ============  ============
   Figure                                           Before        After
   ===============================================  ============  ============
   sign-off setup, func, SS (ps)                    +29.5         +29.6
   sign-off setup, worst (bypass, SS) (ps)          +17.1         +9.3
   sign-off hold, worst (FF) (ps)                   +9.0          +9.3
   setup at the scan inputs, func, SS (ps)          +360.3        +255.5
   hold at the scan inputs, func, FF (ps)           +11.4         +33.7
   worst other input, ideal driver, FF (ps)         +11.3         +10.5
   hold buffers in the final netlist                2,207         2,606
   clk_eng insertion, skew, func, SS (ps)           355.6, 72.4   353.7, 69.3
   ===============================================  ============  ============

With the delay cells no scan input is the worst input any more. With
an ideal driver on every input, the worst is ``in_data[22]`` at FF
(+10.5 ps), so the driver condition of the integration notes is
dropped for every input. Sign-off's worst hold with the BUFx2 driver
is the same input (+9.3 ps, into ``u_dec.head_beat[22]``).

The worst setup in bypass and the hold buffer count moved with the
placement and the clock tree, not with the scan inputs. In bypass the
budgets count from the mean arrival of the always-on registers alone,
309.9 ps at SS against 285.9 ps in func, and setup repair runs in func
only, so the paths from ``pwr_req`` into the sequencer keep the least
setup there. Hold repair puts buffers on those paths, and they moved
between the builds: before, ``u_seq.reset_register`` had +17.1 ps, and
after, ``u_seq.clamp_register`` has +9.3 ps. The trial with the smaller
cell read +3.6 ps on the same path by the flow's timer, where the
build before the change read +11.5 ps. Both builds miss the +20 ps
setup goal of release 2.0 there. The hold buffers added after the tree
serve macro and data endpoints (``scripts/hold_buffers.tcl``). After
the tree the earliest DSP macro clock pin came out 22.7 ps before the
mean arrival at SS, against 11.7 ps before the change. No hold buffer
serves a port path in either build, and the trial with the smaller
cell gave 2,584.

4. Read-back of the timing model
================================

``make views-check`` now reads the hold arcs of all twelve scan inputs
from each corner's Liberty model, against the block's own arcs within
the 5 ps tolerance of the other ports. The layout session also times
each scan input with its budget, and the model's arc is read against
that window, so that the model's own ideal-driver slack is printed and
must be at least +3 ps at every corner. On the changed layout the
model reads the block's figures to 0.1 ps:

.. code-block:: text

   scan input scan_in[0]   hold   +74.9 ps (func, slow, ideal driver, model)
   scan input scan_in[7]   hold   +42.7 ps (func, typ, ideal driver, model)
   scan input scan_in[7]   hold   +26.3 ps (func, fast, ideal driver, model)
   VIEWS PASS fast wrapper
   VIEWS PASS fast wrapper (open timer)

The same read-back on the layout without the delay fails at TT and FF:

.. code-block:: text

   VIEWS FAIL scan_in[0] hold -1.9 ps with an ideal driver, under 3.0 ps
   VIEWS FAIL scan_in[2] hold -1.9 ps with an ideal driver, under 3.0 ps
   VIEWS FAIL scan_in[3] hold 2.1 ps with an ideal driver, under 3.0 ps
   VIEWS FAIL fast wrapper: 3 faults

5. Not checked
==============

The ideal-driver figures come from the flow's extraction, which has no
via resistance. Sign-off extracts with it, but times the ports only
with the BUFx2 driver, so it cannot give them. Sign-off ran its slack
and clocks checks on the changed layout and its slack check on the
layout before, and no whole run was made. The clock tree and hold
repair of release 2.0 were changed apart from this change, and every
figure must be taken again on the layout that joins them. The
project's clock check, run in func only, misses the 350 ps insertion
limit on both layouts, and its other modes were not run.

6. In the release
=================

On the layout of the clean run of release 2.0 (run 37), which joins
the clock tree and hold repair of release 2.0, the worst ideal-driver
hold at a scan input is +55.4 ps at SS and +19.9 ps at FF (both at
``scan_in[0]``), and the copy without the delay cells reads -32.1 ps
and -20.3 ps (both at ``scan_in[7]``). The timing model read back from
that layout gives the scan inputs' hold arcs at least +19.9 ps at FF.
The project's clock check passes in every mode on that layout.
