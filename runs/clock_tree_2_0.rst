.. ====================================================================
.. clock_tree_2_0.rst
.. Balance of the clk_eng tree in release 2.0
.. ====================================================================

==============================
Release 2.0 Clock Tree Balance
==============================

1. Starting point
=================

Release 1.1 had no spare cells, and its clk_eng tree met the clock
check with 308.2 ps of insertion, 46.2 ps of skew and 11.9 ps of port
skew at the slow corner. Release 1.2 added 74 spare flops as sinks of
the tree, and release 1.3 signed off with 328.8 ps, 61.2 ps and
31.9 ps. Release 2.0 aims at 310 ps, 50 ps and 20 ps (specification,
section 15), with setup at least +20 ps and hold at least +3 ps.

The flow of release 1.3, run unchanged on the placed 2.0 database,
gave the figures below at the tree (the flow's own timer, parasitics
estimated from placement, every sink, spare flops and macro clock pins
included; arrivals midway between early and late, insertion the latest
late arrival).

.. code-block:: text

   clock: clk_eng slow, 18188 sinks, insertion 274.2 to 336.1 ps, mean 296.2 ps, skew 61.9 ps
   macro clock: u_coef.u_set0.u_macro/clk   -2.0 ps from its registers (mean 314.1 ps), on clknet_5_0__f_clk_eng
   macro clock: u_coef.u_set1.u_macro/clk   +0.5 ps from its registers (mean 314.1 ps), on clknet_4_0_0_clk_eng
   macro clock: u_dsp.u_sep.u_bank1.u_macro/clk  -1.4 ps from its registers (mean 290.6 ps), on clknet_leaf_1__013_

2. Cause
========

Every clk_eng sink was read back with its path through the tree and
grouped by unit, gate and spare. The table gives the mean slow-corner
arrival of each group.

.. table:: Mean arrival by group at the tree, flow of release 1.3 (ps, SS)

   =================================  =======  =======  =========================
   Group                              Sinks    Mean     Range
   =================================  =======  =======  =========================
   DSP registers behind leaf gates    12,255   286.3    274.2 to 315.3
   DSP registers on the root gate     971      302.8    294.7 to 312.1
   DSP spare flops                    30       305.0    299.1 to 309.8
   always-on spare flops              34       310.4    304.1 to 319.0
   decoder registers behind gates     137      328.9    324.9 to 336.1
   FIFO registers behind gates        4,135    319.9    311.3 to 327.2
   other always-on registers          610      315.6    303.8 to 331.4
   macro clock pins                   16       294.5    284.5 to 322.8
   =================================  =======  =======  =========================

Every always-on register arrived 25 to 35 ps after the DSP registers,
and that offset alone set the skew, the insertion (a decoder register
at the top of the column) and the port skew, which pairs the first and
last flops of the eight DSP chains (275 to 301 ps) with the decoder's
input registers (320 ps). Three things made the always-on branch late.

* The always-on spare clusters stand on the strip grid out to both
  ends of the strip (x = 19.5 and 139 um) and up the column to
  y = 141 um, while the other ungated always-on sinks lie within
  x = 43 to 120 um and y = 6 to 69 um. As sinks of the tree builder
  they stretched the always-on tree: its top nets grew to 110 and
  215 um, driven by BUFx4f and BUFx8, and every clk_eng sink, the DSP
  ones too, came out about 20 ps later. A tree built with the spare
  flops taken off gave 255.3 to 306.8 ps (experiment only).
* The tree builder pads the always-on branch with two buffers at the
  fork beside the DSP root gate, sized by its own delay model, which
  prices those long, lightly driven nets faster than the timer does.
* The coefficient macros' gates stand at the top of the column. The
  tap step hung them on the branch's upper nets, which then carried
  about 90 um more wire to the column's top after the tree had been
  balanced. In one trial this alone moved every always-on register
  by 29 ps. The tap step judged only the macro against a mean taken
  before the tap was hung.

The mean that aimed the taps was also wrong on the always-on side:
behind each always-on gate the tree builder puts a buffer, and the
registers behind it were counted at that buffer, about 20 ps early.
The trunk from the port to the DSP root gate had two buffers, the
second beside the gate, one stage more than the trunk needs.

3. Fix
======

All changes are in the tree part of ``flow/cts.tcl``. The spare set,
its places and its rules are unchanged, and every spare flop stays a
clocked sink on no chain.

* The always-on spare flops are taken off clk_eng before the tree, like
  the macro clock pins, and hung afterwards on a leaf of the ungated
  clk_eng tree. Each cluster takes the leaf, among the 16 nearest, that
  brings it nearest the always-on registers' mean without moving that
  leaf's own registers by more than 2 ps. Where no leaf comes within
  10 ps, the cluster gets a BUFx2 to BUFx4f of its own beside a leaf's
  driver, which keeps the long wire off the leaf. DSP and clk_wfm
  spares stay with the tree builder.
* The repeater on the trunk is removed, and the root buffer drives the
  trunk to the DSP root gate alone, sized by the gate's arrival.
* The port's net, the trunk and the padding buffers take no macro tap,
  and the taps are hung three times before the always-on branch is
  balanced, so that their load is in the means.
* The always-on branch is balanced against the DSP tree by the timer:
  padding buffers are dropped from the top and the branch's buffers are
  sized until the means of both register trees meet. This runs again
  after the taps are hung a last time behind repair.
* Registers behind an always-on gate are found through the buffer
  behind it, and the DSP root gate no longer counts its tree into the
  always-on mean.

The run reports each step.

.. code-block:: text

   clock: trunk of 2 buffers to the DSP root gate, now BUFx12f_ASAP7_75t_SL, gate clock 45.3 ps (was 63.8 ps)
   clock: always-on registers -1.6 ps from the DSP registers (was +13.4 ps), 1 of 3 padding buffers dropped, head BUFx8_ASAP7_75t_SL
   clock: 17 spare clusters on the register tree, 16 through a buffer of their own
   clock: always-on registers +1.5 ps from the DSP registers (was -12.6 ps), 0 of 2 padding buffers dropped, head BUFx8_ASAP7_75t_SL
   clock: clk_eng slow, 18188 sinks, insertion 236.1 to 275.7 ps, mean 249.9 ps, skew 39.6 ps

4. Results
==========

The table compares release 1.3 (its sign-off run), the 2.0 database
with the flow of 1.3 and the fixed flow at the tree, and the fixed
flow on the routed layout. The routed figures come from ``make
check-clocks`` (insertion and skew over every sink, parasitics
extracted from the routed layout, func mode) and from sign-off's
clocks check (port skew, the largest distance of a port register from
their mean). Port skew at the tree is the same distance over the port
registers found from the netlist, in func mode.

.. table:: clk_eng and clk_wfm (ps)

   ==========================  =========  ===========  ===========  ===========  ======
   Figure                      1.3        2.0 tree,    2.0 tree,    2.0 routed   Target
                               routed     flow of 1.3  fixed        fixed
   ==========================  =========  ===========  ===========  ===========  ======
   clk_eng insertion, SS       328.8      360.2        296.3        293.4        310
   clk_eng skew, SS            61.2       61.9         39.6         44.7         50
   clk_eng insertion, FF       210.5      225.1        194.3        194.4
   clk_eng skew, FF            39.7       37.5         29.6         33.9
   port skew, clk_eng, SS      31.9       38.2         18.0         16.5         20
   port skew, clk_eng, FF      --         23.8         12.7         10.1         20
   clk_wfm insertion, SS       127.4      131.3        131.3        125.8
   clk_wfm skew, SS            3.5        2.8          2.9          6.7
   clk_wfm insertion, FF       81.3       85.5         85.5         80.2
   clk_wfm skew, FF            3.5        3.8          3.8          4.3
   ==========================  =========  ===========  ===========  ===========  ======

The clock check on the routed layout read as follows.

.. code-block:: text

   clock clk_eng: 64 spare flops among the sinks
   latest   clk_eng func ss: 293.4 ps at u_dec.cfg_word[38]$_SDFFE_PP0P_/CLK
   latest   clk_eng func ss: 272.5 ps midway at u_dec.cfg_word[89]$_SDFFE_PP0P_/CLK
   earliest clk_eng func ss: 227.8 ps midway at spare_ao_2_flopa/CLK
   FIGURE clk_eng_insertion_ps_func_ss 293.4
   FIGURE clk_eng_skew_ps_func_ss 44.7
   earliest clk_wfm func ss: 108.9 ps midway at spare_ao_4_flopb/CLK
   FIGURE clk_wfm_skew_ps_func_ss 6.7

The earliest clk_eng sink is a spare flop of cluster 2, which no leaf
near it brings closer than 14 ps before the always-on mean. Without it
the skew would be about 8 ps smaller.

Sign-off's slack and clocks checks (``--only slack,clocks``) passed,
with setup +27.4 ps (func, SS), hold +9.7 ps (FF) and port skew
16.5 ps at clk_eng (func, SS, 85 port registers, the latest
u_dec.spare_beat[22] at 259.4 ps against a mean of 242.9 ps). The
clock check found no miss in func, bypass and shift mode. Timing is
given below.

.. table:: Slack (func, ps)

   ==========================  ===========  ===========  ===========
   Figure                      Flow, tree   Flow, final  Sign-off
   ==========================  ===========  ===========  ===========
   setup, SS                   +23.4        +22.4        +27.4
   hold                        +15.0        +8.9         +9.7
   ==========================  ===========  ===========  ===========

The tree now leaves the always-on registers earlier against the DSP
ones, so paths from u_dsp into the always-on logic lost that time, and
setup repair after the tree put in 1,248 buffers against 484 with the
flow of 1.3. The final layout was not measured for power, cell count
or cell area.

5. Open points
==============

The points below were open when this trial ended. Section 7 gives how
each stands in the release.

* clk_wfm skew at the slow corner is 6.7 ps against 3.5 ps in release
  1.3, set by the clk_wfm spare flops at the strip's east end, which
  stay with the tree builder. Its insertion is lower (125.8 against
  127.4 ps).
* The always-on spare flops are hung by the flow and no longer
  balanced by the tree builder, which the specification, sections 8
  and 12.3, still describes. The flow adds 16 BUFx2 to BUFx4f cells
  for them.
* A first routed run lost one flop of every hung cluster to a fault in
  the script (each cluster kept only its last flop), which the clock
  check did not catch, since it counts only the sinks that it reaches.
  The tree step now stops when a spare flop has no clock, and the run
  above clocks all 64 spare flops on clk_eng.
* The limits in ``scripts/check_clocks.tcl`` are still the release 1.1
  floors (350 ps and 80 ps). The targets of release 2.0 are judged from
  the figures above.

6. Not checked
==============

Sign-off ran its slack and clocks checks only, so power, cell count,
cell area, electrical, constrained, DRC, LVS and IR were not run on
this layout. The clock check ran in all three modes on the final layout; only the
func figures are tabled, and bypass matched them. The tree figures of the flow of 1.3 on the 2.0 database are
estimates from placement, at the tree, and were not routed.

7. In the release
=================

Joined with the released pins, the routed hold stage and the scan
input delay, the fix gave clk_eng 292.6 ps of insertion and 44.5 ps of
skew at SS (190.7 and 33.4 ps at FF) and a port skew of 18.7 ps in the
clean run of release 2.0 (run 37). With the released pins clk_wfm read
138.0 ps, over release 1.3's 127.4 ps (run 35), and a step after the
tree now shortens that tree (runs/release_2_0.rst): 119.0 ps and
3.2 ps at SS in run 37. The specification describes the hung spare
flops (sections 8 and 12.3), the own clock check holds clk_eng to
310 ps and 50 ps and clk_wfm to 127.4 ps and 3.5 ps at SS, and sign-off
holds port skew to 20 ps as a goal.
