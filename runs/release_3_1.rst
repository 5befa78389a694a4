.. ====================================================================
.. release_3_1.rst
.. Rounding at tones and fast-grade closure of release 3.1
.. ====================================================================

==================================================
Release 3.1 (Tone Rounding and Fast-Grade Closure)
==================================================

1. Starting point
=================

Release 3.0 (run 63) signs off level ``demb`` and leaves level
``demb_fast`` open on three targets: setup +17.2 ps against +20, port
skew 25.2 ps against 20 and clk_wfm insertion 137.3 ps against 130. A
record of two tones through a set with a tap at +64 samples also showed
a rounding fault that release 3.0's mend left: at frame position 64,
the first kept position of every segment after the first, the
differential error read 89 codes rms and up to 300 codes, against about
21 codes elsewhere. The arithmetic change lays both levels out again.

2. Rounding at tones
====================

Two roundings followed the values of a tone's small bins instead of
varying from bin to bin, so their error gathered at frame position 0,
which a tap at +64 samples moves to position 64 (446 and 447 at -64).
The separator's halves were the larger cause. With them removed in a
model of the arithmetic, position 64 of the tone record still read 70.3
codes rms and 304 codes at most: in segment 8 every real part that the
forward FFT's last stage halves is 3 modulo 4, so all of its ties
rounded up the same way. The design review found the same (R-80).

The separator now passes its exact 17-bit sums, the mode matrix divides
by 16384 with ties to even (rnd14e), and the last forward stage sends
each tie to even or to odd by a 9-bit dither sequence over the frame
positions. Dithering every forward stage gave no more in the model
(worst position over random tones 31.6 codes rms, against 30.9 with the
last stage alone and 48.4 without), because each later stage halves an
earlier one's error.

Synthesis at the fast grade was compared for the forms of the change
(run 66). The matrix's 16 by 17 products cost less with a 9-bit upper
part than with a 9-bit lower part.

.. table:: Synthesis at 800 ps (run 66)

   ====================================================  ========  ===========
   RTL                                                   Cells     Area (um2)
   ====================================================  ========  ===========
   release 3.0                                           67,403    17,568.6
   dither of the last forward stage alone                67,176    17,552.1
   whole change, 9-bit upper part of each sample         68,268    17,683.3
   whole change, 9-bit lower part of each sample         69,049    17,784.2
   ====================================================  ========  ===========

The new case ``tone64`` runs the tone record through the +64 set and
fails on the release 3.0 RTL at its first result. Its position 64 now
reads 23.1 codes rms and 53 at most. The model's self-check compares
tone records through both sets with exact filtering by frame position.

.. code-block:: text

   PASS  tones +64 by position        dm rms 22.0 at position 325 max 83, cm rms 16.4 at position 65 max 66
   FAIL  tones +64 by position        dm rms 46.0 at position 64 max 153, cm rms 28.0 at position 64 max 85    (--fault sep_half)
   FAIL  tones -64 by position        dm rms 27.0 at position 437 max 91, cm rms 18.1 at position 191 max 66   (--fault undithered)

3. Fast-grade closure
=====================

3.1 Port registers
------------------

Port budgets and port skew count from the mean clock arrival over every
register of the clock, not over the port registers alone. Run 63's
setup miss ran from ``in_valid`` through a hold cell (HB2xp67, 45 ps)
at ``u_dec.spare_beat[27]``, whose clock was 12 ps after that mean, and
its port skew miss was a configuration register at a scan output, 25.2
ps after it. The tree stage now finds the registers on port paths (the
scan ports traced through the arcs that func turns off), groups them by
the clock gate above them and then by their leaf driver, and sizes
that cell or hangs it one or two nets higher, whichever brings its port
registers nearest the mean without taking any register outside the
tree's spread.

.. code-block:: text

   clock: port registers of u_dec.clockgate$_2 +13.4 to +9.4 ps from the mean 259.9 ps, ICGx2_ASAP7_75t_SL on clknet_leaf_1_clk_eng
   clock: port registers of clkbuf_leaf_36_clk_eng +9.7 to -2.5 ps from the mean 259.9 ps, BUFx2_ASAP7_75t_SL on clknet_leaf_12_clk_eng

3.2 clk_wfm
-----------

Placement put the FIFO's read side beside the storage that it reads, up
to 150 um west of the clk_wfm pin. The placement stage now moves every
clk_wfm register and gate further west than 60 um from the pin east to
that distance before the chains are stitched. The first layouts of the
new netlist (run 64) read 156.6 ps at level ``demb`` without the move,
and 94.9 ps at the fast grade with it, on placement estimates. Moving
the registers cost 0.05 points of utilization after placement repair
(run 67).

3.3 Clock buffers behind the FIFO's word gates
-----------------------------------------------

The new netlist's placement spread each of the FIFO's 128 storage words
over about 70 um (half the perimeter of its box, median), against 33 um
in run 63, and the tree builder put 544 buffers behind the FIFO's word
gates against 140. The fast grade's placed cells rose to 75,119 against
its goal of 75,000 (run 65). Three ways were tried.

.. table:: Clock buffers of the fast grade (runs 65 to 69)

   ====================================  ===============  ===========  ==============  =========================
   Change                                clk_eng buffers  Overflow     Utilization     Result
   ====================================  ===============  ===========  ==============  =========================
   none (run 65)                         1,233            0            54.50%          75,119 placed cells
   words drawn halfway to their centre   858              2,928 edges  54.55%          route stage fault
   words drawn a quarter of the way      987              41 edges     54.93%          route stage fault
   leaf slew aim 50 ps (ratio 0.8)       1,089            0            54.50%          not enough
   leaf slew aim 62.5 ps (ratio 1.0)     900              0            54.50%          adopted
   ====================================  ===============  ===========  ==============  =========================

Drawing the words together packed the storage into a smaller area and
overflowed global route. The fast grade's leaves now aim at 62.5 ps of
slew at SS, which sign-off's limit of 60 ps at typical clears (46.6 ps
in run 70). Level ``demb`` keeps the stock aim.

3.4 Scan enable and spare taps
------------------------------

In run 70, level ``demb`` failed sign-off's slew check on 19 pins: the
route stage's timing repair had shrunk a CKINVDCx16 on the scan enable
tree to an INVx1, since that tree is constant in func and carries no
timed path, and it drove 15 scan enable pins at 438 ps against 320 ps.
The tree and route stages now hold the scan enable tree's buffers and
inverters while timing repair runs, after design repair (with the case
ports) has sized them.

The own clock check of level ``demb`` read 51.5 ps of clk_eng skew
against 50 ps in the same run. Its earliest sink was the spare flop
``spare_ao_2_flopa``, whose tap stayed 14.4 ps before the mean with
SLVT buffers alone. The spare taps may now be low- or regular-Vt
BUFx2, and that tap came within 0.4 ps of the mean (run 71).

3.5 Power bench at the fast grade
---------------------------------

In run 74 the power-cycle simulation of the fast grade's final netlist
and its copy with the DSP clock left on had no result of the first DSP
record after 43 minutes. The same bench passed at level ``demb`` in
716 s, and the level's rail loss in 1,234 s. A copy of the bench that
prints the clk_eng cycle every 50 cycles was then run on run 74's fast
netlist in several ways (Implementation Tools, section 7). The
simulator slowed to about ten cycles a minute at cycle 2,300 with one
thread, at cycle 4,100 in its repeatable mode, and at varying cycles
with a waveform dump opened at 0 or 1,000 ns, and it ran the whole
bench in 7.5 min with the whole design dumped from 1,990 to 2,140 ns.
The netlist and the stimulus were the same each time, so the slowing
lies in the simulator's scheduling, not in the design's activity. Its
cause inside the simulator was not found.

An open simulator now runs the power bench at the fast grade (the power
cycle, the rail loss and both fault copies), and the other benches and
level ``demb`` keep the previous one. On run 74's netlists it passed
the power cycle and the rail loss at both levels, with the previous
simulator's counts at level ``demb`` but for one cycle at some steps,
and failed both fault copies of the fast grade as required.

.. code-block:: text

   power cycle: 67751 edge checks, 18836 clk_eng cycles, 0 statuses with power_lost, 0 unknown
   power loss: 58485 edge checks, 16260 clk_eng cycles, 2 statuses with power_lost, 0 unknown
   NETSIM FAIL power cycle: DSP clock rose in off cycle 1, ... (clk_eng cycle 7688)
   NETSIM FAIL power cycle: always-on flop u_coef.imag_select1$_SDFFE_PP0P_ unknown at clk_eng fall, ...

The cross-check found a fault of the open simulator: a case statement on
a string takes its first item whatever the string holds, so
``+test=loss`` ran the power cycle and reported ``NETSIM PASS power
loss``. The bench now chooses its test by if-else, and an unknown test
name fails. A conditional expression of mixed string types was refused
and is written as if-else too.

4. Runs
=======

The runs of the release are listed below. Runs 64 to 73 were made in
working trees and judged at the stage given. Each level's layout is
deterministic at a pinned thread count, so a rebuild from the same
files gives the same DEF.

.. table:: Runs of release 3.1

   ====  ===================================================  ==========================================================================
   Run   Change                                               Result
   ====  ===================================================  ==========================================================================
   64    first RTL forms, clk_wfm move, port registers        stopped at the tree; fast clk_wfm 94.9 ps, demb 156.6 ps without the move
   65    9-bit upper part, move at both levels                fast: setup +25.7 ps, port skew 26.1 ps (shift), 75,119 cells, 12,996 um2
   66    synthesis of four forms (table in section 2)         9-bit upper part kept
   67    clk_wfm reach 60 and 90 um, none; words drawn in     clock buffers 1,233 and 1,237; 858 with the words drawn halfway
   68    words drawn halfway, both levels                     global route overflow 2,928 (fast) and 40 (demb) edges, route stage fault
   69    leaf slew ratio 0.8 and 1.0, words a quarter way     1,089, 900 and 987 buffers; 41 overflow edges with the words drawn in
   70    ratio 1.0 at the fast grade                          fast: all goals met at sign-off's subsets; demb: slew on 19 pins, skew 51.5
   71    scan enable held in the tree and route stages        demb: 1 overflow edge at the mode matrix; fast: 75,575 cells, 13,043 um2
   72    held in the route stage only, demb padding           demb: setup +27.6 ps, port skew 9.3 ps, skew 41.8 ps; fast: 75,003 cells
   73    slower spare taps at level demb only (c31bd13)       DEFs of runs 72 (demb) and 70 (fast); power 107.29 and 118.07 mW
   74    record run of 984a0ee                                SIGNOFF PASS at both levels; fast power-cycle netsim stalled
   75    record run of f42998a, power bench in the open       SIGNOFF PASS at both levels, every own check passed; DEFs of run 74
         simulator at the fast grade
   76    release run of f9ffdfa (``--release``)               SIGNOFF PASS at both levels (29 checks), every own check passed; same DEFs
   ====  ===================================================  ==========================================================================

Sign-off's figures of both levels in run 74 are in the README and in
the release history, section 6. Run 74 took 124 min, beside a CI run,
and rebuilt the DEFs of run 73 byte for byte.

.. code-block:: text

   SIGNOFF PASS demb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS demb_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   power_cycle: exit 143, 2590 s                 (level demb_fast, stopped)
   fault_clock: exit 143, 2590 s                 (level demb_fast, stopped)

Every own check of level ``demb`` passed. At level ``demb_fast`` the
four-state power-cycle simulation on the final netlist and its copy with
the DSP clock left on stalled at the first DSP record, with no result
out, and were stopped after 43 minutes. In a copy of the bench with a
cycle monitor, 1,969 of the record's 3,859 input beats had been taken
by clk_eng cycle 2,000, and from about cycle 2,300 (2,042 ns) the
simulator slowed to about ten cycles a minute, still advancing 16
minutes later. A copy with a waveform dump from 2,080 ns ran on to
cycle 2,800 within minutes, so the simulator's own scheduling is
suspected. This was not settled. Level ``demb`` ran the same
simulation in 716 s and release 3.0's fast
netlist in 549 s, and the level's rail-loss simulation, sign-off's
gate simulation and its equivalence check pass on the same netlist.
Section 3.5 gives what followed.

Run 75 is ``make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=7`` from a
clean checkout of f42998a, with the power bench in the open simulator
at the fast grade. It took 110 min and rebuilt the final DEFs of
run 74 byte for byte (demb b5e41d49..., demb_fast e52e5a2c...), so
sign-off's figures are those of run 74.

.. code-block:: text

   SIGNOFF PASS demb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS demb_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   power_cycle: exit 0, 2286 s                   (level demb_fast, open simulator)
   power_loss: exit 0, 2024 s                    (level demb_fast, open simulator)
   fault_clock: exit 1, 921 s                    (level demb_fast, fault found)
   fault_power: exit 1, 926 s                    (level demb_fast, fault found)

Every own check of both levels passed, each failing copy failed, and
make reported no failed step. The pending row of the fast power-cycle
simulation is removed. CI passed in 10.6 min at 4646596, whose code
and scripts are those of run 75, and in 11.9 min at f9ffdfa.

Run 76 is ``make signoff SIGNOFF_FLAGS=--release TOOL_THREADS=7`` from a
clean checkout of f9ffdfa, which adds only documents and the emptied
pending list to run 75's commit. It took 99 min, rebuilt the same final
DEFs, ended ``SIGNOFF PASS`` at both levels with 29 checks each (the
record check among them), and every own check of both levels passed
again with the figures of run 75. The fast grade's power cycle and rail
loss took 1,754 s and 1,907 s in the open simulator.

5. Not checked
==============

- The cause inside the previous simulator of its slowing on the fast
  grade's power bench was not found.
- The port arcs of the new timing models were not tabulated against
  release 3.0's, unless the integration notes give them.
- The port register step judges on placement estimates. Sign-off
  judged the routed port skew; no step corrects it after routing.
- Why the new placements spread the FIFO's storage words was not
  traced.
- Dithering more than the last forward stage was judged in the model
  only, on random tone records, not in RTL runs.
- Release 3.1's rail-stack straps were not listed against sign-off's
  DRC windows.
