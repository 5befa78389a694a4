.. ====================================================================
.. spare_cells.rst
.. Spare cells and the base of release 1.2
.. ====================================================================

==============================
Release 1.2 Spare Cells
==============================

1. Starting point
=================

Release 1.1 (commit c983083, runs 16 and 17) had no spare cells, so a
fix after tape-out would have needed new base masks. Release 1.2 adds
spare clusters to the base layers of level ``demb`` and signs that
base off, with release 1.1's bounds (power at most 108.0 mW, placed
cells at most 75,000, cell area at most 13,400 um2) and floors (setup
at least +20 ps, hold at least +3 ps, clk_eng insertion at most 350 ps
and skew at most 80 ps over every sink, IR at most 2.4%, VSS no worse
than 2.26%, SLVT at most 35%). The RTL, the testbench and its cases
are unchanged. The spare set is described in the specification,
section 12.

2. Candidate base
=================

The first candidate (run 18, working tree) had 38 clusters: 18 on a 6
by 3 DSP grid and 20 always-on ones (a 6 by 2 strip grid, four in the
column, two at the tracker's output multiplexer, one at the FIFO write
port, one at its read side), each of 21 cells with two AOI22 and two
inverters, 798 cells in all. A whole sign-off of that layout passed
all 29 checks: setup +29.1 ps, hold +8.8 ps, 104.15 mW, 12,610 um2 of
cells. The structure, equivalence and rtl checks took the spares
without any entry, as did the flow's own placed-netlist equivalence.

3. Trial of the first change
============================

The change of release 1.3 puts the coefficient set of a DSP record
into status beat bit 21: ``send_status & head_dsp &
entry_set[head_pointer]``, where the status beat drives 0 today.
``make spare-trial`` runs ``scripts/spare_trial.tcl`` on a copy of the
final layout. It times the base alone in one session, then in a second
session checks every named spare's master, tie and place, wires the
change, removes the wires of every net whose pins changed, routes
incrementally and extracts, and times the paths through the taps and
through the change at both corners. send_status and head_dsp are taken
from the two inputs of the AND term that puts head_dsp into status bit
20, and the registers by name. The route is incremental, so other nets
may move; release 1.3 routes the change with every other net held.

Three mappings were tried. Each put the 8-to-1 multiplexer of
entry_set by head_pointer into a tree of seven AOI22, whose polarity
alternates by level, so the registers' inverted outputs serve as data.

.. table:: Trial mappings

   ====  ======================================  ===========================  ===========  ================
   Run   Mapping                                 Worst setup through change   Design WNS   Cause
   ====  ======================================  ===========================  ===========  ================
   18a   gates in three clusters near the        +46.2 ps                     -23.8 ps     send_status and
         multiplexer; INV and NAND2 after the                                              pointer nets
         gate that drives staged bit 21                                                    loaded 15-30 um
                                                                                           away
   20a   one cluster at the record queue;        +13.2 ps                     +13.2 ps     pointer registers
         same output gates                                                                 loaded, two gates
                                                                                           on the old path
   22a   two clusters at the queue, pointers     +168.4 ps                    +22.0 ps     none
         buffered, term OR-ed into the bypass                                              (unchanged)
         product
   ====  ======================================  ===========================  ===========  ================

In run 18a the path from head_pointer[0] through send_status to the
FIFO's room register fell to -23.8 ps: the send_status net (an AOI21)
took a NAND3 pin 22 um away and was rerouted. In run 20a the pointer
registers (SDFHx1, already driving the head-indexed multiplexers) took
five more pins each, and the path through the old bit 21 logic gained
an inverter and a NAND2.

The mapping of run 22a keeps every existing cone as deep as before.
The gate that drives the staged bit 21 is an AO221 whose first product
is bypass data and bypass select, and bypass select is 0 in every
status beat. The change is OR-ed into both inputs of that product with
one NAND2 each, from their complements, which the inverters in front
of them already carry. Each pointer register drives one inverter
beside it, and a second inverter gives the other polarity.

.. table:: Spares of the run 22a mapping

   =======================  =====================  ============================================
   Spare                    Cell                   Function
   =======================  =====================  ============================================
   spare_ao_16_inva to c    INVx2_ASAP7_75t_R      head_pointer[2:0] from the registers' QN
   spare_ao_17_inva to c    INVx2_ASAP7_75t_R      head_pointer[2:0] inverted again
   spare_ao_16_aoi22a to d  AOI22xp5_ASAP7_75t_R   first level, by head_pointer[0]
   spare_ao_17_aoi22a, b    AOI22xp5_ASAP7_75t_R   second level, by head_pointer[1]
   spare_ao_17_aoi22c       AOI22xp5_ASAP7_75t_R   third level, by head_pointer[2]: the set
   spare_ao_17_nand3        NAND3xp33_ASAP7_75t_R  send_status, head_dsp and the set, inverted
   spare_ao_18_nand2a       NAND2xp5_ASAP7_75t_R   bypass data OR the term
   spare_ao_18_nand2b       NAND2xp5_ASAP7_75t_R   bypass select OR the term
   =======================  =====================  ============================================

The change used 16 spares, made 16 new nets (0.5 to 24.5 um, the
longest from the queue to the multiplexer cluster) and rerouted 17
tapped nets (3.7 to 31.2 um). The router left no marker. The table
gives the slack through the taps before and after, from extracted
parasitics of the flow's timer in func mode.

.. table:: Slack through the taps, run 22a (ps)

   =================  ===========  ===========  ===========  ===========
   Through            Setup base   Setup after  Hold base    Hold after
   =================  ===========  ===========  ===========  ===========
   head_pointer[0]    +106.3       +84.0        +25.4        +31.5
   head_pointer[1]    +91.0        +73.0        +32.9        +37.3
   head_pointer[2]    +113.9       +96.3        +27.6        +33.0
   head_dsp           +116.4       +88.4        +105.7       +112.9
   send_status        +95.5        +73.0        +93.1        +97.9
   bypass select      +203.5       +176.2       +107.3       +114.5
   entry_set (worst)  +129.2       +114.1       +28.4        +33.8
   the change         --           +168.4       --           +71.9
   design             +22.0        +22.0        +6.3         +6.3
   =================  ===========  ===========  ===========  ===========

The four clusters at the tracker hold 16 AOI22, 12 inverters, 4 NAND3
and 8 NAND2. One change of this size takes 7, 6, 1 and 2, so a second
one fits; the inverters are the first to run out. The always-on mix
therefore carries four AOI22 and three inverters a cluster, against
two and two in the DSP mix, and the record queue has two clusters.

4. Base runs
============

Placing the clusters found three more faults on the way to the base,
each listed in the review table.

- Runs 19a and 19b: with a 5 by 3 DSP grid, one gcell edge in the mode
  matrix's dense rows went one track over capacity at global route
  (M2, near 103, 89 um), and the flow stopped before detailed routing.
  Clusters now take the emptiest place near their aim, judged from the
  cell area after global placement, within 10 um in the DSP region.
  Run 20 had no overflow.
- Run 21: within 10 um in the strip, the clusters drifted to its empty
  bottom rows and the clamp row along the strip was 20.2 um from its
  nearest cluster. Always-on clusters now move at most 2 um.
- Runs 20b and 21b: the macro clock tap of coefficient set 0 ended
  15.6 and 17.3 ps from its registers' mean (15 ps allowed). Spare
  flops are now left out of that mean, and where the tap and the
  buffer size, each chosen alone, miss, every pair is tried. Run 22:
  -4.7 ps.

.. table:: Base runs on the working tree (flow's own figures)

   ====  =============================  ========  =============  ============  =================
   Run   Change                         Overflow  WNS extracted  Hold extr.    Result
   ====  =============================  ========  =============  ============  =================
   18    first candidate                0         +21.5 ps       +9.6 ps       whole sign-off pass
   19a   5 by 3 DSP grid                1         --             --            stopped at route
   19b   emptiest place within 4 um     1         --             --            stopped at route
   20    within 10 um                   0         +26.7 ps       +9.8 ps       GDS
   20b   two queue clusters, new mix    0         --             --            clock tree fault
   21    spare flops out of the aim     0         +22.6 ps       +6.7 ps       floorplan miss
   21b   2 um in the always-on region   0         --             --            clock tree fault
   22    joint tap and size search      0         +22.0 ps       +6.3 ps       GDS, trial 22a
   ====  =============================  ========  =============  ============  =================

The tree lost some balance on the way. The clock tree stage read
clk_eng skew 45.2 ps at the slow corner in run 18 and 60.1 ps in run
22 (insertion 250.9 to 310.9 ps), and the flow's extracted hold fell
from +9.6 ps to +6.3 ps. Which sinks set the new extremes was not
analysed; the own clock check of the sign-off run gives the figures
that count.

5. Sign-off of the base
=======================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
commit def7c54 (run 23, 8 layout threads). Its final DEF equals that
of run 22 byte for byte. The command ended ``SIGNOFF PASS demb: 28
passed``, with frozen, antenna, rebuilt, levels and faults not
applicable and record left out, since ``--record`` renews
runs/signoff.csv. Some lines of its report:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           3 of 3 items passed
     drop/VDD_AO   0.86317 % (at most 2.4), 5.44 mV at u_coef.u_set1.u_macro.clk_clock_buffer
     drop/VDD_DSP  1.7978 % (at most 2.4), 11.3 mV at u_dsp.u_fwd.u_delay128.u_macro
     drop/VSS      2.2533 % (at most 2.4), 14.2 mV at u_dsp.u_inv.u_delay128.u_macro
   PASS  clocks       24 of 24 items passed
     port_skew/func/SS/clk_eng  0.031881 ns (at most 0.0444), u_dec.head_beat[12]
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PASS demb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks ran on the same final layout and netlist: the floorplan
rules with the spare rule (every always-on unit within 11.7 um of a
cluster), the clock check over all three modes (60 spare flops among
the clk_eng sinks, 14 among the clk_wfm ones), the SLVT share, the
coefficient read, and the scan, reset, power-cycle and rail-loss
simulations with their four fault copies. The always-on spare flops
have open outputs, so the power benches, which watch each always-on
flop through its output net, do not count them.

The table gives every figure that moved between the releases.

.. table:: Release 1.1 (run 16) and release 1.2 (run 23)

   ================================  ==================  ==================  ==============
   Figure                            1.1                 1.2                 Bound or floor
   ================================  ==================  ==================  ==============
   power (workload, SS)              104.18 mW           104.51 mW           108.0 mW
   clock power                       6.76 mW             6.75 mW
   placed cells                      71,203              73,091              75,000
   of them spare cells               0                   843
   of them hold buffers              2,514               2,898
   cell area                         12,545 um2          12,728 um2          13,400 um2
   setup slack (func, SS)            +32.1 ps            +32.1 ps            +20 ps
   hold slack (FF)                   +11.2 ps            +6.7 ps             +3 ps
   clk_eng insertion (SS, own)       308.2 ps            328.8 ps            350 ps
   clk_eng skew (SS, own)            46.2 ps             61.2 ps             80 ps
   port skew, clk_eng (SS)           11.9 ps             31.9 ps             44.4 ps
   IR VDD_DSP                        1.80%               1.80%               2.4%
   IR VSS                            2.25%               2.25%               2.26%
   IR VDD_AO                         0.93%               0.86%               2.4%
   SLVT share (own)                  2.05%               1.93%               35%
   coefficient read gates (own)      3                   4                   5
   utilization (own, spares out)     52.53%              52.54%              frozen rule
   wire length                       394,347 um          398,748 um
   ================================  ==================  ==================  ==============

The spares and the tree that balances their flops cost 0.33 mW, 183
um2, 21 ps of insertion and 15 ps of skew. The latest clk_eng sink is
now a decoder register in the column (u_dec.cfg_word[56], 328.8 ps),
and the decoder's port registers set the port skew, so the always-on
branch into the column, where four spare clusters stand, grew later.
Hold fell to +6.7 ps with 384 more hold buffers. The coefficient read
counts four gates against three (three out, one back, against two and
one), so repair put one more buffer on the address side; it is still
within five. These figures were read from the reports; the tree's
change was not analysed further.

6. Release
==========

At commit abdea60, which adds the recorded figures, the base-layer
digest of run 23's final DEF and these records, ``signoff run
signoff/demb.toml --release`` on run 23's build ended ``SIGNOFF PASS
demb: 29 passed`` with release bars applied (run 24, 24 minutes), the
record check within 2% of the figures of run 23. In the same checkout
``make check-base-digest`` passed on run 23's final DEF, and
``make check-base-digest-negative`` saw the check fail on a copy with
the first tracker cell one site to the east (logic and whole digests
differ). The hand-off views were built from the working tree's run 22
layout, which equals run 23's byte for byte, and read back: 16 port
figures a corner in each of the router's wrapper and the open timer,
all within 0.54 ps of the block, and the copy with one arc 3% slower
failed.

Then ``make signoff`` ran from a clean checkout of abdea60 itself
(run 25, 42 minutes). Its final DEF equals run 23's byte for byte, the
command ended ``SIGNOFF PASS demb: 29 passed`` with the record check
against the figures of run 23, and every own check passed, the
base-layer check and its failing copy now among them.

Not run in this release: a simulation or proof of the trial change's
function (release 1.3 proves it), a route of the trial change with the
other nets held (release 1.3), and an analysis of which sinks set the
larger clock skew.
