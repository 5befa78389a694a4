.. ====================================================================
.. design_review.rst
.. Review of the architecture plan and its fixes
.. ====================================================================

==========================
Cacique-DEMB Design Review
==========================

1. Scope
========

The architecture plan was read against the requirements by reviewers
who had no part in it, working concrete cases through it. Each fault
below was shown with a failing case. The table gives the case, its
severity, the fix now in the specification and the test or run that
covers it. Items R-1 to R-11 come from the first reading of the plan,
items R-12 to R-17 from a second reading that covered the record and
power paths, and R-18 from the review of the floorplan fallback. Items
R-19 to R-24 were found in the reports of the first whole sign-off run
and of the runs that closed it. Items R-25 to R-29 come from the review of the
release 1.1 plan for power and area recovery, and R-30 to R-34 from
the analysis and runs of that release. Items R-35 to R-39 come from the
review of the spare-cell and metal-only change plan (releases 1.2 and
1.3), R-40 to R-42 from the trial and runs of release 1.2, and R-43 to
R-45 from the runs of release 1.3. Items R-46 to R-51 come from the
review of the release 2.0 plan (all-layer revision), and R-52 to R-58
from the runs of that release. Items R-59 to R-62 come from the review
of the fast-grade plan, and R-63 and R-64 from the runs of release 2.1.
Items R-65 to R-68 come from the review of the release 2.2 plan for the
fast grade's grid margin, and R-69 from its runs. Items R-70 to R-72
come from the review of a plan that ran the same stage at level
``demb``, which was not adopted (release 2.2.1). Items R-73 to R-77
come from the review of the release 3.0 plan (rounding ties to even,
power at sustained de-embedding, power intent on the flat netlist, both
levels laid out again), and R-78 and R-79 from its runs. Items R-80 to
R-85 come from the review of the release 3.1 plan (the separator's
sums passed unrounded, the fast grade's port registers and clk_wfm
tree), and R-86 to R-89 from its runs. Items R-90 to R-92 were found
in the final layout of release 3.1 and in the runs of release 3.1.1.

2. Findings
===========

The findings and their fixes are listed below.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 40 10 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - 257 bins need 1,028 complex products a frame; two multipliers
       give 1,024 in 512 cycles, so a frame takes 514 cycles and
       throughput falls to 747 per 1000 cycles.
     - serious
     - Bins 0 and 256 are real by specification; their eight real
       products share one cycle, so a frame takes 511 cycles.
     - Bench run ``workload`` (66 segments, samples_per_kcycle at least
       750) and the separator bank assertions.
   * - R-2
     - A delay-feedback stage releases half of a frame only while the
       next frame enters, so a record followed by idle input never
       finishes; a stage that advances every cycle pairs samples of two
       frames after an input gap.
     - serious
     - Every stage advances on valid samples only; the segmenter and
       the repacker send one flush frame after a record; a record
       starts with zero overlap.
     - Bench runs ``idle_end``, ``gaps`` and ``power``.
   * - R-3
     - A configuration load right after a record header overwrites the
       set that the previous record's last frames still read.
     - serious
     - Frames carry their set number; a configuration header for a set
       in use by a record in flight waits with ``in_ready`` low.
     - Bench run ``coef_race`` (with ``out_ready`` low for 2,000
       cycles); read/write assertions in the coefficient store.
   * - R-4
     - With the FIFO full in bypass, the DSP clock gate is closed when
       the DSP reset is released, so no flop sees the reset edge.
     - serious
     - The sequencer forces the DSP clock on for the 16-cycle reset.
     - Bench run ``power``; the four-state power-off simulation on the
       final netlist.
   * - R-5
     - The clamps close two to three cycles after ``dsp_pgood`` falls,
       while unknown DSP outputs reach the FIFO controls.
     - serious
     - Superseded by R-15: the clamp enable is a sequencer register fed
       by the synchronized ``dsp_pgood``, and the rail must stay valid
       for 10 ns after ``dsp_pgood`` falls.
     - Bench run ``pgood_loss``; timing of the clamp enable register.
   * - R-6
     - A sideband status bit on the output breaks the 32-bit stream of
       the requirements.
     - moderate
     - Status beats are marked by 0x8000 in bits 15:0; the differential
       sample is limited to plus or minus 32767.
     - Every bench run parses records from ``out_valid`` and
       ``out_data`` alone.
   * - R-7
     - Macro clocks 70 ps early use up the 80 ps skew budget.
     - serious
     - All eleven macro clock pins hang on the register tree within
       15 ps of their registers.
     - Project clock check on the final layout (every macro clock pin
       within 13 ps of the mean at both corners).
   * - R-8
     - An RVT tree from the southwest corner reaches about 440 ps of
       insertion at the slow corner, over the 350 ps limit.
     - serious
     - SLVT tree cells; the DSP root gate is the only gate on the trunk.
     - Project clock check on the final layout (insertion and skew of
       every clk_eng sink at SS and FF).
   * - R-9
     - The rotated coefficient macros' M4 pins may have no access.
     - serious
     - A trial floorplan routed both macros' nets first. On their side
       no pin had router access, so the plan's fallback is taken: both
       macros stand upright (MY) in an always-on column at the west end.
     - Run record of the trial route (both attempts).
   * - R-10
     - A 700 ps logic budget per stage ignores clock-to-output, setup,
       skew and derates.
     - moderate
     - About 600 ps flop to flop, 470 ps after a macro read, 450 ps
       into a clock-gate enable.
     - Placed timing at the slow corner.
   * - R-11
     - Five gates counted on each half of the coefficient read allows
       eight in all.
     - moderate
     - At most five gates out and back, clamp included.
     - Gate count script on the final netlist (four gates: clamp and
       select out, read-data select back). It first counted eight, which
       led to per-set enables and complement request registers.
   * - R-12
     - A configuration packet for the open record's own set waits for
       a record that cannot close, because its samples queue behind
       the packet.
     - serious
     - The packet is discarded and ``cfg_rejected`` is set in that
       record's status; a header waits only for closed records.
     - Bench run ``packets`` (case ``malformed``).
   * - R-13
     - Keeping frame positions 128 to 511 wraps the result of a
       correction that advances a leg, so 10 of 384 results are wrong.
     - serious
     - Positions 64 to 447 are kept and a record's first 64 results are
       dropped. Where needed, a last segment follows that carries no new
       input, only its 128 pairs of overlap. Coefficient responses stay
       within plus or minus 64 samples.
     - Reference model compared with linear filtering; bench runs on
       the fixture correction, which advances leg B.
   * - R-14
     - A DSP stall during a coefficient read lets the free-running
       macro read the next address, so bin 0 gets bin 1's
       coefficients.
     - serious
     - Each coefficient macro is clocked through its own AO clock gate
       enabled by the DSP clock enable or a write.
     - Bench runs ``backpressure`` and ``coef_race`` (random stops of
       the DSP clock).
   * - R-15
     - The raw ``dsp_pgood`` in the clamp enable changes SRAM and FIFO
       controls asynchronously, inside their setup windows.
     - serious
     - The clamp enable is a clk_eng register driven from the
       synchronized ``dsp_pgood``; the rail must stay valid 10 ns after
       ``dsp_pgood`` falls.
     - Timing of the clamp enable to every endpoint; bench run
       ``pgood_loss``.
   * - R-16
     - A rail loss with three records in the DSP ends only one with a
       status packet.
     - serious
     - The tracker gives every DSP record in flight a status with
       ``power_lost``, in order.
     - Bench run ``pgood_loss`` with two records in flight.
   * - R-17
     - The number of results for a partly filled last segment is not
       defined, so a 500-pair record can return 768 results.
     - moderate
     - Every record returns exactly L results; frame descriptors carry
       the count.
     - Bench run ``packets`` (case ``short``, lengths 1 to 768).
   * - R-18
     - The fallback column cannot stack the two 84 um coefficient macros,
       since the core is 166 um tall, and the strip cannot be shallower
       than one bump row, so the always-on area is larger than its logic
       needs.
     - moderate
     - The macros stand side by side in a 53.5 um column; the always-on
       region is placed at about 35% density and the DSP region at about
       67%, against 50% and 55% in the plan.
     - Placement run (timing met at SS) and the trial route record.
   * - R-19
     - Static drop at the workload's power is 7.93% on VDD_DSP and 5.95%
       on VSS at the 64x64 register files, which reach the grid only
       through their 0.096 um M4 pins and one or two 0.12 um M5 straps
       per net, with VDD_DSP M7 missing them.
     - serious
     - M5 straps 0.408 um wide, M6 and M7 at half their pitch, so that
       every macro has straps of both nets on each layer.
     - Whole sign-off run 11 (Power Grid Rework for IR Drop): 1.81% and
       2.26% against 2.4%.
   * - R-20
     - M8 and M9 straps of 1.6 um every 10 um per net, fed at one 1.6 um
       point per strap under each bump, spend 19 mV of VDD_DSP and 8 mV
       of VDD_AO in M9 alone.
     - serious
     - M8 and M9 at 2.0 um every 6 um; the feed points tile every strap
       of the bump's net under its 16 um pad.
     - Whole sign-off run 11: VDD_AO 0.74%.
   * - R-21
     - Hold at the fast corner passes sign-off by 0.6 ps after the flow
       repaired it to 10 ps, since sign-off reads 4.7 ps less than the
       flow's extracted report.
     - moderate
     - The flow's hold margin is 15 ps. From release 2.0 the routed
       hold stage repairs to 12 ps on extracted parasitics (R-48).
     - Whole sign-off run 11: hold +6.9 ps.
   * - R-22
     - The project's clock check counts no clock wire, because it
       estimates parasitics while the clocks are still ideal, and reads
       231 ps of insertion where the layout has 329 ps against 350 ps.
     - serious
     - Clocks are propagated before parasitics, and the routed layout is
       extracted; insertion includes the port driver and late derate.
     - ``make check-clocks`` on the final layout: 330.4 ps, skew 44.2 ps.
   * - R-23
     - With the wide M5 straps the rail via stacks from M2 to M5 take
       the full strap width, which costs M3 a tenth of its tracks and
       leaves 49 gcell edges overflowing at global route.
     - moderate
     - The rail stacks keep two cut columns.
     - Global route of run 11: no overflow.
   * - R-24
     - After a placement change the gated clock of coefficient set 1
       arrives 15.7 ps before its registers on every tap of the tree,
       over the 15 ps allowed (R-7).
     - moderate
     - Each macro clock buffer is sized after its tap is chosen.
     - Clock tree stage of run 11: every macro clock within 10.5 ps.
   * - R-25
     - Power and area recovery takes cells out of the synthesized
       netlist, so the floorplan check reads utilization below its band
       of 54% plus or minus one point.
     - serious
     - The outline stays as frozen. Below the band the check holds the
       frozen outline and the freeze figure (54.07%) as its rule and
       reports the current figure. No cells are added.
     - Floorplan check of run 16: 52.53%, no miss.
   * - R-26
     - Hold repair that extracts, repairs and writes its database in
       one session passes wires without the router's patches to the
       final layout, and sign-off finds DRC markers.
     - serious
     - No database is written from a session that extracted. Release
       1.1 repairs hold on estimated parasitics only. From release 2.0
       the routed hold stage reads a SPEF extracted in a session of its
       own and writes its database before its own extraction.
     - Sign-off's DRC and routing checks in run 16.
   * - R-27
     - A ranking of clock gates by workload activity marks the DSP root
       gate and the coefficient macros' gates, which stay open through
       the workload; removed, the DSP clock runs while the rail is off.
     - serious
     - Gates on the DSP clock enable belong to the power sequence, stay
       as instantiated and are left out of every ranking.
     - Four-state power and rail-loss simulations and their fault
       copies on the netlist of run 16.
   * - R-28
     - Adding a floorplan picture beside the routed one gives the README
       two pictures, against one asked for.
     - minor
     - The one picture shows macros, fence and regions; the strap
       picture moves to the run records.
     - README of release 1.1.
   * - R-29
     - An RTL change made for power leaves branches or mutants that the
       locked testbench cannot reach.
     - moderate
     - No RTL change was made in release 1.1.
     - Coverage and mutants in run 16.
   * - R-30
     - Synthesis sized clock gates by drive and stopped at five or six
       flops a gate. The 2,942 gate clock inputs loaded the tree more
       than the flops behind them, and the clock network drew 15.4 mW.
     - moderate
     - Each gate takes up to 32 bits of one enable (575 gates).
     - Sign-off power of runs 15 and 16: clock power 6.76 mW.
   * - R-31
     - Chains stitched before the tree link flops of different leaves,
       and capture runs 29 ps late on average, so 4,890 scan inputs
       needed hold buffers (8,956 buffers in all).
     - moderate
     - Each chain is reordered by clock leaf after the tree.
     - Hold-buffer analysis and sign-off slack of run 16.
   * - R-32
     - The route and finish sessions read the SDC before any
       parasitics, so the port budgets counted from a register 7 ps off
       sign-off's, and hold at the scan inputs read 9.9 ps in the flow
       and 2.6 ps at sign-off (run 14).
     - serious
     - The SDC is read again after each parasitic estimate and after
       extraction.
     - Run 15: hold 11.4 ps in the flow, 11.2 ps at sign-off.
   * - R-33
     - The README's layout picture shows the supply straps over
       everything, so macros, fence, strip and column cannot be seen.
     - minor
     - A picture drawn from the final DEF shows cell density, macros,
       the fence and the always-on region.
     - ``make picture``; README of release 1.1.
   * - R-34
     - The README's size row gave the project's own cell count, not
       sign-off's figure.
     - minor
     - The row gives sign-off's placed_cells, with the hold buffers
       counted apart.
     - README of release 1.1, from run 16.
   * - R-35
     - The first draft of the planned change, a full-scale flag from
       four exact 16-bit comparisons of the result word, needs about 70
       two-input gates and a register, against seven usable gates in the
       one cluster planned at the tracker, and the status beat can leave
       at the edge after the last result.
     - serious
     - The change is the coefficient set in status bit 21, with no
       register. The always-on mix and count are sized by a trial that
       maps, routes and times it on the candidate base, with room for a
       second change of that size in four clusters at the tracker.
     - Spare trial of release 1.2 (run 22a); the ECO level's sign-off in
       release 1.3.
   * - R-36
     - A spare flop with its clock tied low is an unclocked register, so
       the constrained check fails in every mode, and a register wired
       later onto a finished leaf misses the skew and hold that the tree
       balanced for the others.
     - serious
     - Spare flops are clocked sinks of the tree (ungated clk_eng or
       clk_wfm for always-on spares, the DSP root gate's output for DSP
       spares), with D, SI and SE tied, balanced by the tree builder and
       counted by the clock check.
     - Sign-off's constrained and clocks checks and the own clock check
       in run 23 (74 spare flops among the sinks).
   * - R-37
     - The ECO level's start is the base rebuilt in the same build. A
       change to a common flow file, a constraint or a tool version
       rebuilds a different base, the ECO script finds its spares by
       name in other places, and the frozen check still passes.
     - serious
     - A digest of the base layers (every cell's name, master, place
       and orientation, fill included) is committed at release 1.2,
       with the script that computes it from the final DEF. The ECO
       script checks each spare's master and place before wiring it.
       The base's flow scripts stay as they are after release 1.2.
     - ``make check-base-digest`` and its failing copy with one cell
       moved (release 1.2). Release 1.3: the ECO stage checks the base
       layout of its own build against the digest before it starts
       (runs 26 and 27), and ``make eco-table-negative`` shows the
       script stopping on a table that names a spare of the wrong
       master.
   * - R-38
     - The clock, SLVT, coefficient-read, floorplan and netlist
       simulation targets read the base's build folder, so an always-on
       net or a clock load added by the ECO is never measured on the
       patched netlist.
     - serious
     - Every own check runs at each level on that level's own final
       layout, netlist, parasitics and chain file.
     - ``make eco1-checks`` in release 1.3 (runs 26 and 27): floorplan
       rules, clocks over every sink, SLVT, coefficient read, and the
       scan, reset, power-cycle and rail-loss simulations with their
       fault copies, on ``build/eco1``'s own layout, netlist, SPEF,
       chain file and cases.
   * - R-39
     - An incremental detailed route also moves neighbouring nets and
       the clock trunk, so untouched sinks change and upper-metal masks
       change although the change is local.
     - moderate
     - The changed nets are routed in a scratch session with every other
       net held, and spliced in; the ECO level's frozen table keeps the
       upper metal and its vias.
     - Sign-off's frozen check on level demb_eco1 (runs 26 and 27:
       ports, pins, outline, base layers, clock tree, V7 to M9
       unchanged, 36 nets rerouted) and the mask list (M2 to M5 and V1
       to V4 changed, every base layer the same). The trial of release
       1.2 used an incremental route and says so.
   * - R-40
     - The trial's first mappings put the change's last two gates after
       the gate that drives the staged bit 21, and loaded the head
       pointer registers and send_status with branches of up to 30 um.
       The path through send_status to the FIFO's room register fell to
       -23.8 ps at the slow corner (run 18a), and with a cluster at the
       record queue the path through the change still had only +13.2 ps
       (run 20a).
     - serious
     - The change is OR-ed into both inputs of the bypass product of
       that gate, which is 0 in every status beat, so no existing cone
       gets deeper. Each pointer register drives one inverter of a
       cluster beside it, and two clusters stand at the record queue.
     - Spare trial, run 22a: worst setup through the change +168.4 ps,
       design slack unchanged.
   * - R-41
     - A DSP grid cluster in the mode matrix's dense rows pushed logic
       aside during legalization, and one gcell edge went one track
       over capacity at global route (runs 19a and 19b).
     - moderate
     - Each DSP cluster takes the emptiest place within 10 um of its
       grid point, judged from the cell area after global placement.
       Always-on clusters move at most 2 um, since at 10 um the strip's
       clusters drifted to its empty bottom rows and the clamp row lost
       its cluster within 20 um (run 21, floorplan check).
     - Run 20 onwards: no overflow at global route; floorplan check of
       run 23.
   * - R-42
     - With the spares in place, the clock tap of coefficient set 0,
       chosen first by tree net and then by buffer size, ended 15.6 ps
       from the mean arrival of its registers, over the 15 ps allowed
       (run 20b), and 17.3 ps with the spare flops left out of that
       mean (run 21b).
     - moderate
     - Where the net and the size, each chosen alone, miss, every pair
       of the two is tried. Spare flops stay out of the mean, since they
       exchange no data with the macros.
     - Clock tree stage of run 22: set 0 at -4.7 ps.
   * - R-43
     - The plan adds a test of bit 21 to the bench, which already has
       the twelve runs that sign-off allows for one bench, so level
       demb_eco1's design check fails with a thirteenth run.
     - moderate
     - The patched bench takes ``+also=NAME`` and runs set_status after
       coef_race in one run. The base's twelve tests all still run.
     - Design and bench checks of level demb_eco1 (runs 26 and 27);
       ``make eco-bench`` and ``make eco-bench-base-negative``.
   * - R-44
     - The floorplan check had only read placed layouts. On the routed
       layout of the ECO level it counted fill into utilization
       (91.22%), failed every spare input that the change had taken
       off its tie, and stopped in its routing-layer step on a call that
       the database does not have.
     - moderate
     - Fill is left out of utilization, a spare that the change table
       names must have left its tie, and the routing layers are read
       shape by shape from each net's wire.
     - ``make eco1-check-floorplan`` (runs 26 and 27: 53.17%, 16 spares
       used, 77,647 routed nets on M7 or below).
   * - R-45
     - The tie nets of the three clusters keep their wires to the
       spare inputs that the change takes, and those wires would short
       the new nets at the pins.
     - serious
     - The tie net of every cluster whose spare inputs change is
       rerouted with the touched nets, so 36 nets are routed and the
       goal on rerouted nets is 36.
     - Router markers (0) and sign-off's frozen, drc and lvs checks of
       level demb_eco1 (run 27).
   * - R-46
     - The 2.0 plan keeps the rule that the tree builder balances the
       spare flops, the method that gave 328.8 ps of insertion, 61.2 ps
       of skew and 31.9 ps of port skew in release 1.2, so the same flow
       misses 310, 50 and 20 ps again.
     - serious
     - The cause was found first (runs/clock_tree_2_0.rst): the
       always-on spare flops stretched the always-on tree by a level,
       the tree builder padded the always-on branch by its own delay
       model, and the coefficient gate taps added wire after balancing.
       The always-on spare flops are now hung on the tree after it is
       built, the trunk repeater is removed and the always-on branch
       is balanced by the timer (specification, section 8).
     - Own clock check and sign-off's port skew in runs 34, 35 and 37.
   * - R-47
     - An own check of scan-input hold in shift mode times no path into
       the DSP chains, because the kit's clock gate passes no rising
       edge with scan_en on its test enable, and the locked SDC's
       BUFx2 driver stays in force under set_input_transition 0, which
       credits 8 to 41 ps and passes a -15.1 ps path.
     - serious
     - The check reads the shift SDC without its set_driving_cell
       lines, sets ideal input transitions, reads copies of the
       sequential libraries without the gate's test-enable condition,
       and fails unless every one of the twelve scan inputs has a timed
       hold path. The view read-back compares the model's scan-input
       hold arcs with the same floor.
     - ``make check-scan-inputs`` and its copy without the delay cells,
       which fails at both corners (runs 33 and 35);
       ``make views-check``.
   * - R-48
     - Hold repair after routing is not defined against the earlier
       repair (kept at 15 ps it inserts about 2,900 cells again), the
       DSP fence (a new buffer on a DSP net legalized outside the fence
       sits on VDD_AO), the coefficient read (no cell may be added) or
       flat timing at the top, which reads block hold 4 to 6 ps worse.
     - moderate
     - The tree and global-route repairs aim just under 0 ps and the
       routed stage repairs to 12 ps. New cells join the DSP fence
       group before legalization and the stage's supply count fails on
       a cell on the wrong side. The coefficient read is counted on the
       final netlist. The block is one flat level, and the integration
       notes give its hold at the ports for the top's own margin.
     - ``make check-hold-cells`` and ``make check-coef-read``, the hold
       stage's supply line, sign-off hold in runs 35 and 37.
   * - R-49
     - Ports, pins and bumps stay, but every port arc of the timing
       model moves with the new tree (in_ready 30 ps earlier, pwr_req
       setup 68 ps later on a trial build), more than the 8 ps hold
       uncertainty, so a top timed with the 1.3 views is not safe.
     - moderate
     - The integration notes give every port arc of the 2.0 model
       against that of 1.3 at SS and FF (``scripts/compare_views.py``)
       and state that the top must be timed again with the 2.0 views.
     - Integration notes, section 12, from the views of run 37.
   * - R-50
     - The release 2.0 targets are not in the lock, so a change that
       raises a goal passes the lock check.
     - moderate
     - None in the lock, which the specification's owner keeps. The
       targets stand as goals of ``signoff/demb.toml`` and as bounds of
       the own checks, and the specification gives each once (sections
       8 and 10), so a change to one shows in its commit.
     - Sign-off goals and the own checks in run 37.
   * - R-51
     - The base-layer digest of 2.0 can outlive its inputs: an edit to
       an open flow script after release makes make rebuild a different
       base, and the next metal-only change's start check fails late.
     - minor
     - The digest is recorded at release with its failing copy, and
       ``make signoff`` checks it from then on, so an edit that moves
       the base fails at once. The tool versions are in
       ``tools/README.rst``.
     - ``make check-base-digest`` and its moved-cell copy in run 38.
   * - R-52
     - Folding the change into the RTL moved 75 of the 101 signal pins
       along their edges, because the pin placer ordered them from the
       netlist, although the top level expects the released pins.
     - serious
     - The floorplan places every pin from the shapes of release 1.3
       (``flow/pins.txt``), and ``make check-pins`` compares a layout's
       pins with them; a copy with clk_wfm one track higher fails.
     - ``make check-pins`` in CI and in runs 35 and 37 (0 of 101
       differ).
   * - R-53
     - With the folded RTL and the flow of release 1.3, clk_eng reached
       355.6 ps at SS, over the specification's 350 ps (run 29).
     - serious
     - As R-46.
     - Own clock check in run 37.
   * - R-54
     - A hold repair with a positive aim also pads ends that already meet
       it: at global route a 0 ps aim left the worst end at +10.1 ps, and
       on the routed layout a 9 ps aim added 1,054 cells where no end
       was under 10.6 ps.
     - moderate
     - The tree and global-route repairs aim just under 0 ps, and the
       routed stage repairs only the ends that miss its margin.
     - Hold cell count in runs 31 and 37.
   * - R-55
     - Setup in bypass at SS read +16.1 ps, under the +20 ps floor, from
       pwr_req through a hold delay cell into the sequencer, because the
       always-on registers were late and bypass counts the budget from
       their mean.
     - moderate
     - The rebalanced tree puts the always-on registers at the DSP
       registers' mean, so both modes count from nearly one arrival.
     - Sign-off slack in runs 34, 35 and 37.
   * - R-56
     - One clock tree trial hung only one flop of each spare cluster,
       leaving 17 spare flops without a clock, and the clock check did
       not see it, since it counts only the sinks that it reaches.
     - moderate
     - The tree step stops when a spare flop has no clock, and
       sign-off's constrained check fails on an unclocked register.
     - Tree stage log and sign-off constrained check in run 37.
   * - R-57
     - Three modes in one hold-repair session timed bypass at FF with
       the slow libraries (-231 ps where a session of its own read
       +13.6 ps).
     - moderate
     - The routed hold stage times func and shift only. Bypass only
       stops the DSP clock and holds the clamps, so its hold paths are
       those of func.
     - Sign-off hold in bypass at FF in runs 35 and 37.
   * - R-58
     - The clk_wfm tree drove the FIFO read registers five cells deep
       (138.0 ps against 127.4 ps in release 1.3), and with the new
       placement two neighbouring register-file read pins met in the
       same end-of-line keep-out round after round of the marker ECO.
     - moderate
     - A clk_wfm step after the tree takes out or sizes one buffer at a
       time while the skew stays in bound; from its second round the
       marker ECO also reroutes the nets on pins within 1 and then 3 um
       of each marker.
     - Own clock check and the ECO stage's marker count in run 37.
   * - R-59
     - A pipeline stage added for the 1.25 GHz grade would apply to both
       levels and move the released 1.125 GHz level: its netlist and
       base layers change, the release 2.0 base-layer digest no longer
       matches what the head builds, and level ``demb`` must meet its
       2.0 bounds again with 0.35 mW of power headroom. The first draft
       also listed the coefficient read among the candidates for a
       stage, which the specification fixes at one cycle.
     - serious
     - No RTL change in the grade. Level ``demb`` rebuilds the final DEF
       of release 2.0 byte for byte from the head, and the coefficient
       read stays one cycle. A path class that three physical attempts
       cannot close is recorded with its missing time, and the grade
       stops there for a decision.
     - Runs 40 and 44 (level ``demb`` rebuilt from the head, final DEF
       equal to that of release 2.0) and the base-layer digest check of
       level ``demb``.
   * - R-60
     - With the absolute port budgets kept, the block's share of the port
       paths falls by 16 to 20% (in_* 533 to 445 ps, out_* 556 to 445
       ps, pwr_* 443 to 355 ps), while the periods fall by 10%. A
       combinational path from in_data to in_ready would have
       800 - 355 - 355 - 27 = 63 ps, less than one output buffer at SS.
     - serious as a budget, no failing path in the RTL as built
     - Every port stays registered, with at most the reset gate behind
       the register of in_ready, pwr_ack, out_valid and out_data, and no
       path runs from an input port to an output port. Port paths are
       read as a class of their own at the first placement.
     - Sign-off's sdc and slack checks of level ``demb_fast`` in every
       mode (runs 42 and 43) and the path classes of the trial record
       (run 41).
   * - R-61
     - The first goals did not fit the frozen outline: 13,400 um2 of
       cells with 6,929 um2 of macros fill 56.7% of the 35,840 um2 core,
       and 76,000 placed cells exceed the bound of 75,000 from release
       1.1.
     - moderate
     - Goals of at most 13,000 um2 of cell area and 75,000 placed cells
       for level ``demb_fast``. The own floorplan check holds the
       utilization of the frozen outline at most 54%, spares left out,
       at both levels.
     - Sign-off goals and the own floorplan check of level
       ``demb_fast`` (runs 42 and 43).
   * - R-62
     - At 800 and 1000 ps the clocks stand in an exact ratio of 4 to 5,
       so the testbench crosses the FIFO pointers and the reset
       handshakes at five phases only.
     - moderate
     - The design file of the fast level runs the workload at a clk_wfm
       period of 1.0 ns and every other case at 1.007 ns, within the 1%
       that sign-off allows and on the slow side for the output stream.
     - Design and bench checks of level ``demb_fast`` (runs 42 and 43,
       and CI).
   * - R-63
     - The fast grade's clk_wfm read 132.1 ps at SS against 130 ps (run
       43). The read gate's branch and the ungated branches ended within
       1 ps of each other, so no single move of the step after the tree
       lowered the latest sink, and the step stopped at 130.0 ps on
       estimates, which legalization and routing raised by 2.1 ps.
     - moderate
     - At level ``demb_fast`` the step also takes moves that lower the
       mean late arrival without raising the latest sink, and sizes the
       read gate alone or with the buffer behind it taken out, within a
       7 ps skew bound. Level ``demb`` keeps its step.
     - Own clock check of level ``demb_fast`` (runs 45, 48 and 49); final
       DEF of level ``demb`` equal to release 2.0's (runs 46, 48, 49).
   * - R-64
     - Both grades wrote views named ``demb_*``, and the 1.125 GHz grade's
       FF model is ``demb_fast.lib``, so a top could mix the views of the
       two grades or read the wrong corner under the fast grade's name.
     - moderate
     - Views and libraries are named by level (``demb_fast_slow.lib``,
       library ``demb_fast_slow``) with the cell ``demb`` at both, and the
       integration notes (section 13) list both sets and warn of the
       name. The fast LEF is compared with release 2.0's.
     - ``make views-check`` and ``views-compare-lef`` of level
       ``demb_fast`` (runs 47 to 49).
   * - R-65
     - Both ways of drawing the grid margin place the block again. The
       placement is routability-driven and the new M5 and M7 pairs take
       7,620 and 21,550 tracks, so pairs drawn in the floorplan move
       every cell. Run 44a's placement read clk_wfm 147.6 ps after the
       tree, +4.8 ps of setup at global route, 47.3 ps of clk_eng skew
       and one M2 overflow.
     - serious
     - The whole margin is drawn by a stage after the tree and before
       global route, at level ``demb_fast`` only. Floorplan, placement
       and tree stay those of release 2.1.
     - Placed layout equal to release 2.1's (runs 52 and 53); sign-off
       and own clock checks of level ``demb_fast`` (runs 53 and 54).
   * - R-66
     - A new placement uses more than the 147 placed cells of room under
       75,000. The grade's last grid change that moved placement added
       506 cells.
     - serious
     - The placement is kept (R-65), and the cells are counted by the
       step that added them against run 48.
     - Sign-off's placed-cell goal of level ``demb_fast`` (runs 53 and
       54).
   * - R-67
     - A VDD_AO goal of 1.0% sits 0.04 mV above the measured drop
       (0.994%, 6.26 mV at a coefficient macro's clock buffer), and
       pairs and stacks on the DSP macros alone do not touch VDD_AO.
     - serious
     - Rail stacks at the two coefficient macros' clock buffers as well,
       and the VDD_AO goal at 1.2%.
     - Own drop check of level ``demb_fast`` on sign-off's report lines
       (runs 53 and 54).
   * - R-68
     - Sign-off's DRC runs on 77 of the die's 384 windows of 10 um. In
       run 44b ten held parts of the pairs and none held a stack, so
       copied cuts and short straps could carry a spacing or enclosure
       error that no window sees.
     - moderate
     - The stacks take the grid builder's own rail and strap
       connections, and the pairs are macro grids of the grid builder.
       The record lists the windows that held the new straps.
     - Sign-off's drc and lvs (runs 53 and 54); window list in the
       release 2.2 record.
   * - R-69
     - The first rule of the stage kept the new M7 pairs clear of the
       macros' pin columns as well as the M5 pairs. Global route then
       ended one M2 edge a track over the adjusted capacity in the mode
       matrix (run 50). Each variant of the shapes moved or removed that
       edge, so it came from the order of negotiation, not from the
       capacity at the shapes.
     - moderate
     - Only the M5 pairs, whose cuts reach the macros' M4 pins, keep
       0.6 um from the pin columns. The M7 pairs follow the pitch alone,
       as in the trial (18 pairs), and global route has no overflow.
     - Flow fault on overflow at global route (runs 51 to 54).
   * - R-70
     - At level ``demb`` the grid margin stage replaces the base layers
       of release 2.0. On an unchanged placement and tree the same stage
       added cells at the fast grade in both runs (1,085 against 1,084
       hold cells in run 44b, 1,054 against 1,047 in run 52), because
       global route's repairs and the routed hold stage act on the new
       routes. The base digest of release 2.0 (561,864 cells) would then
       fail, and a metal-only change to the 1.125 GHz part could no
       longer start from the head. The grade passes its limits (VSS
       2.2525% against 2.4%).
     - serious
     - The stage is not run at level ``demb``. Release 2.0 stays, and
       its margin stays listed.
     - Base digest check and final DEF of level ``demb`` (runs 55 and
       56).
   * - R-71
     - A metal-only form of the stage at level ``demb`` has no way to
       correct the bounds that sit at their limits. A full global route
       reroutes every clock net. clk_wfm skew is 3.2 ps against 3.5 ps,
       and the fast grade's reroute moved clk_wfm insertion by 0.5 ps.
       The coefficient read is at its five-cell bound.
     - moderate
     - As R-70.
     - As R-70.
   * - R-72
     - The fast grade's LEF was compared with the LEF that level
       ``demb`` builds in the same run, which is release 2.0's only
       while level ``demb`` is unchanged. A change of an M8 or M9 supply
       pin or of the outline at level ``demb`` would then pass at both
       levels, and no abstract of release 2.0 was kept.
     - moderate
     - The abstract of release 2.0 (outline, signal pins, M8 and M9
       supply pins) is kept as a generated reference, and the LEF of
       each level is compared with it, each with a moved-pin copy that
       must fail.
     - ``make views-compare-lef`` and its failing copy at both levels
       (runs 55 and 56).
   * - R-73
     - Rounding ties to even doubles the variance of each forward half
       (0.125 against 0.0625 LSB squared), because half-up put part of
       its error into the bias at frame position 0, which is dropped.
       The round trip's rms rose from 8.8 to 11.4 codes against a limit
       of 12.0, and its worst error over seeds 12 to 31 from 52 to 62
       against 64.
     - moderate
     - The specification states the precision of the mended arithmetic,
       and the self-check's limits were derived again over 200 seed
       offsets, each with a margin over the worst seed.
     - Model self-check, ``--seed-offset`` 0 to 199.
   * - R-74
     - The mode matrix's rnd13 also rounds ties up. Coefficients of
       plus or minus 4096 (a gain of one half, as in C = (A + B) / 2)
       tie in every second product, and the 64-sample delay set put a
       mean of +54 codes on the common mode at frame position 256.
     - moderate
     - rnd13 rounds ties to even in the specification, the model and
       the RTL.
     - Case delay64, which fails on rnd13 with ties up; self-check
       ``--fault rnd13_up``.
   * - R-75
     - Level ``demb``'s power goal of 104.51 mW is release 1.3's power
       over the whole workload run, 0.35 mW above release 2.0's. About
       4,656 of the run's 38,448 cycles lie outside the segments, so
       the sustained window raises the figure past the goal whatever
       the layout.
     - moderate
     - The goal is taken to the window by the ratio of the window's
       power to the whole run's on one layout (1.0291, run 57), which
       gives 107.55 mW.
     - Sign-off goal ``power_mw`` at level ``demb``.
   * - R-76
     - The specification's 2.4% is the requirements' 3% at 1.25 times
       the power, taken at the workload's power. If the block were to
       share the 3% with a level above it, its own limit would be lower
       and the goals of 2.26% and 2.0% would exceed it.
     - moderate
     - None. The requirements give the block 3% from its bumps to its
       cells at 1.25 times the power, and no level of this project lies
       above the bumps. The package and the chip's grid above the bumps
       are the chip's own.
     - Sign-off's ir check at 2.4% at both levels.
   * - R-77
     - The flat netlist leaves out the fill, which the layout connects
       to VDD_DSP inside the fence (166,594 cells at level ``demb``), so
       a PD_DSP taken from the layout's supply connections lists objects
       that the netlist does not have.
     - moderate
     - The UPF and its check leave out the fill masters on both sides,
       and the check also traces every PD_DSP output to a clamp.
     - ``make check-upf`` and its failing copies at both levels.
   * - R-78
     - Routing moved the clk_wfm sinks apart by about 3 ps more than
       the placement estimates that the tree step judges on. Level
       ``demb`` read 128.9 ps of insertion and 4.4 ps of skew against
       127.4 and 3.5 ps (run 57), and the fast grade's extracted wires
       read 10.5 ps of skew against 10 ps.
     - serious
     - The hold stage trims the clk_wfm tree on the extracted wires, one
       buffer or gate size at a time, until insertion and skew at SS are
       1 ps inside the level's limits, and routes the resized cells
       again with the hold cells.
     - Own clock check at both levels (runs 59, 61 and 63).
   * - R-79
     - Two sites of padding at the fast grade's mode matrix made
       placement repair rebuild 4,269 gates against 401 with one site,
       and the grade missed its cell count (75,290), cell area (13,038
       um2), setup (+8.2 ps) and port skew (22.4 ps) goals (run 58).
     - serious
     - One site is kept, and global route after the tree has no
       overflow on the new placement. clk_wfm insertion, setup and port
       skew stayed open in release 3.0, and release 3.1 takes them at
       their causes (R-81, R-85).
     - Flow fault on overflow at global route, sign-off goals (runs 60,
       61 and 63).
   * - R-80
     - The plan removes the separator's rounding alone. On the tone
       record of case tone64 through the +64 set, frame position 64
       then still reads 70.3 codes rms and up to 304 codes, against
       about 19 codes rms elsewhere. In segment 8 every real part that
       the last forward stage halves is 3 modulo 4, so with ties to
       even every one of those halves rounds up, and the error gathers
       at frame position 0 as the separator's did.
     - serious
     - The last forward stage sends each tie to even or to odd by a
       dither sequence over the frame positions (specification, section
       2.4). The other stages keep ties to even, because every later
       stage halves their error. Position 64 of the case then reads 23.1
       codes rms and at most 53.
     - Case tone64; self-check tone check with ``--fault sep_half`` and
       ``--fault undithered``.
   * - R-81
     - The plan reads the fast grade's setup miss as hold cells on the
       input paths. With a minimum input delay of 355 ps, hold at the
       decoder's input registers would have about 320 ps of slack, so
       moving their clock to the mean only takes about 12 ps from
       ``in_valid`` to ``u_dec.spare_beat[27]``.
     - serious
     - None to the plan. The minimum input delay of every timed port is
       0 from the mean arrival (Cacique-DEMB Integration Notes, section
       7), so a register
       clocked 12 ps after the mean needs about 20 ps of input path at
       FF. Run 63's worst path carries a hold cell (HB2xp67, 45 ps) at
       ``spare_beat[27]``, whose register was clocked 12 ps late. The
       tree step brings the port registers to within a few ps of the
       mean, and the failing path's figures are judged by sign-off.
     - Sign-off's setup and port skew goals at both levels.
   * - R-82
     - The mode matrix's multipliers grow from 16 by 16 to 16 by 17
       bits, one more partial product row, on stages that already carry
       the fast grade's tightest paths.
     - moderate
     - The sample is split into a signed 9-bit upper part and an
       unsigned lower byte, each product in its own stage as before.
       Placed slack at SS is judged by the placement gate.
     - Placement gate and sign-off's setup goal at both levels.
   * - R-83
     - No cell or area budget is given. The fast grade has 771 cells
       and 111 um2 of room under its goals, and a new placement alone
       has added about 500 cells before.
     - moderate
     - Synthesis was compared for three forms of the change. The split
       with a 9-bit upper part added 115 um2 and 865 cells at the fast
       grade, the one with a 9-bit lower part 216 um2, and the dither
       of one stage alone nothing. The goals stay, and the layouts are
       judged by them.
     - Sign-off's goals at both levels.
   * - R-84
     - The plan gives the separator's sums as -65536 to 65534. The
       imaginary differences reach 65535 (32767 - (-32768)).
     - minor
     - The specification gives each part as a 17-bit two's complement
       number.
     - Specification, section 2.5.
   * - R-85
     - The plan does not say whether the port register and clk_wfm
       steps reach level ``demb``, whose clk_wfm limits are 127.4 and
       3.5 ps, and a placement region for the FIFO's read side would
       change the floorplan.
     - minor
     - Both steps run at both levels, since level ``demb``'s first
       placement of the new netlist put its clk_wfm insertion at 156.6
       ps. The read side is moved by the placement stage, not fenced,
       so the floorplan stays as it is.
     - Own clock check and floorplan check at both levels.
   * - R-86
     - The new netlist's placement spread each of the output FIFO's 128
       storage words over about 70 um (half the perimeter of its box,
       median), against 33 um before, and the tree builder put 544
       buffers behind the FIFO's word gates against 140. The fast
       grade placed 75,119 cells against its goal of 75,000 (run 65).
     - serious
     - At the fast grade the tree's leaves aim at 62.5 ps of slew at SS
       (load ratio 1.0), which sign-off's 60 ps at typical clears. The
       tree then has 900 buffers in place of 1,233. Drawing each word's
       registers towards its centre overflowed global route (2,928 and
       41 edges) and is not used.
     - Sign-off's placed-cell and cell-area goals and clock slew check
       at level ``demb_fast`` (runs 69 to 74).
   * - R-87
     - The route stage's timing repair sizes cells for area on paths
       that met, and the scan enable tree is constant in func, so it
       carries no timed path. A CKINVDCx16 of that tree became an INVx1
       driving 15 scan enable pins, at 438 ps of slew against 320 ps
       at level ``demb`` (run 70).
     - serious
     - The route stage repairs design rules with the case ports, then
       holds the scan enable tree's buffers and inverters while its
       timing repair runs.
     - Sign-off's electrical check at both levels.
   * - R-88
     - A spare cluster's own clock buffer, chosen from SLVT sizes only,
       left it 14.4 ps before the mean on placement estimates and 22 ps
       after routing, and level ``demb``'s clk_eng skew read 51.5 ps
       against 50 ps (run 70).
     - moderate
     - Level ``demb``'s spare taps may also be low- or regular-Vt BUFx2.
       That cluster then came within 0.4 ps of the mean.
     - Own clock check at level ``demb``.
   * - R-89
     - With the 16 by 17 products, one M3 edge at level ``demb``'s mode
       matrix stood over capacity at global route (run 71), where the
       fast grade already had a site of padding.
     - moderate
     - Level ``demb`` gives the mode matrix a site of padding on each
       side too.
     - Flow fault on overflow at global route at both levels.
   * - R-90
     - Between two DSP macros the grid builder trimmed a VSS strap on
       M5 to 24 nm, the width of its cut, and the kit's wide power via
       rule draws no metal past a cut. The strap's top cut at
       (106.956, 156.573) um had no enclosure on any side
       (V5.M5.EN.1), and sign-off's DRC windows held it only at
       ``--seed 132``.
     - serious
     - The route stage draws every supply strap on M4 to M7 that is
       too narrow to enclose its cuts at the sides 11 nm past its last
       cut at each end.
     - Own check ``check-cut-enclosure`` over the whole die at both
       levels, with its failing copy.
   * - R-91
     - The rail stacks' M3 pads are 80 by 34 nm, so their sides are
       short edges, and the router kept 20 nm from them to wires on
       the next track against the kit's 25 nm (M3.S.2): 2,510 gaps at
       level ``demb`` and 2,730 at the fast grade. The flow's layout
       deck reports no gap at a short edge.
     - serious
     - A routing blockage 7 nm wider than each pad, drawn after global
       routing. Pads drawn 40 nm tall brought wire ends within 23 nm of
       their tops (run 77).
     - Own check ``check-short-gaps`` over the whole die at both
       levels, with its failing copy.
   * - R-92
     - The same blockage drawn in the grid stage, before global
       routing, left two gcell edges over capacity at the fast grade's
       global route (run 78), which sits within one track of overflow
       on M2.
     - moderate
     - The blockages and strap ends are drawn after global routing and
       its repair, so the global routes stay as the grid stage gives
       them.
     - Flow fault on overflow at global route at both levels.
