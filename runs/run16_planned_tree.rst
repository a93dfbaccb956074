Run 16: planned clock tree, judged at the tree and at global route
==================================================================

Run 16 replaces the clock tree of release 1.2 by a tree that ``flow/cts.tcl`` builds to one depth from each port (specification, Clock tree). It was judged in eight trials on release 1.2's global placement (run 15's ``5_1_global_place.odb``), through the tree stage, and trials 5, 7 and 8 through global route. Trials 1 to 5 ran with 8 threads and trials 6 to 8 with 3. Arrivals are late rising arrivals at SS with the 5% derate on placement parasitics (``set_wire_rc -clock -layer M5``), as the tree stage sees them, and the spread is that of the ``core_clk`` registers. The figure that the target applies to, on the extracted layout before the routed repair, comes from run 17.

Trials
------

====== ========================================================= =================== =========================================
Trial  Change                                                    Registers at SS     What limited it
====== ========================================================= =================== =========================================
1      8 taps, gates drive their leaves, sizing against the      254.1 to 457.8 ps   taps with 21 to 23 loads (90 ps slew),
       clock's mean                                                                  weight unit gates with 15 to 23 leaves
                                                                                     over 130 um (GCLK slew 165 to 247 ps)
2      16 taps, stage buffers below gates with more than 4       277.7 to 365.6 ps   weight unit gates still late (ICGx5,
       leaves, such gates on their tap's input                                       103 ps slew), ungated leaves early
3      as 2, with late gates moved up the trunk twice            273.1 to 350.4 ps   moved gates overshoot (273 ps), and the
                                                                                     trunk that they load turns late (347 ps)
4      sizing of every cell against the cells that share its     289.2 to 348.9 ps   3 ps steps stack over six levels, gates at
       driver, trunk and taps included, no moves                                     their largest size (ICGx5)
5      3 ps tolerance, a cell that turns back keeps its size,    299.1 to 363.7 ps   weight unit gates (ICGx5, 86 ps slew)
       60 ps slew, one move up the trunk, 6 leaves a stage                           and a few leaves at their smallest size
       buffer, scan order by clock gate (placement changed)
6      as run 17 (larger gates), then the leaves sized against   286.2 to 363.8 ps   leaves of a late gate grow to their
       the clock's mean                                          (stopped)           largest size and stay late, while
                                                                                     their early siblings shrink
7      as run 17, hold repair with the library's delay cells     285.1 to 349.5 ps   as run 17
8      as 7, a late gate moves up the trunk only by more than    291.5 to 351.1 ps   gates at their largest size that are
       half the measured delay of the buffer it skips, in two                        less than half a stage late
       passes
====== ========================================================= =================== =========================================

In trial 1 the tap buffers drove 16 to 23 gates each over a quarter of the logic band, with 60 to 90 ps of slew, and the four weight unit gates, whose 168 to 189 registers spread over 90 to 130 um, drove their leaves straight from the gate. Sixteen taps and stage buffers below such gates took the spread from 204 to 88 ps. A gate with stage buffers has its registers a stage deeper, and hangs on its tap's input.

Sizing each cell against the mean of the whole clock left cells fighting their parents: a leaf that a late gate made late was sized up, and then the gate too. Judged against the cells that share its driver, each level is balanced on its own, and the whole tree, trunk included, can be sized in one round (trial 4). The tolerance then stacks: at 5 ps over six levels the registers spread 60 ps. Trial 5 took the tolerance to 3 ps and stops a cell that turns back, and added the larger clock gates (``ICGx6p67DC``, ``ICGx8DC``) for run 17, since the weight unit gates stayed at ``ICGx5`` with 86 ps of slew at their outputs.

Trial 6 ran the tree of run 17 (whose tree stage gave 285.1 to 349.5 ps) and then sized the leaves against the clock's mean, to take out what the levels above had left. The spread grew in every round, and the trial was stopped after five rounds and the pass dropped.

Trial 5 at the tree stage, from ``build/rebinner/logs/cts.log`` and ``reports/6_cts.rpt``::

    clock tree core_clk: 16 taps, 108 gates, 105 ungated registers on 19 leaves
    clock tree cfg_clk: 2 taps, 12 gates, 28 ungated registers on 2 leaves
    clock tree: 152 gates, 450 leaves, 48 stage buffers
    registers: 299.1 to 363.7 ps, mean 334.0 ps
    macro clock: tap clock_root_core_clk_net, macros 257.1 to 257.9 ps, registers 334.0 ps mean, lead 76.5 ps
    hold buffers: 840

Global route of trial 5, from ``reports/7_global_route.rpt`` (setup and hold there on the fitted wire values)::

    worst slack max 4.7
    worst slack min 12.9
    hold buffers: 1738
      last in a chain to flop D: 316
      last in a chain to logic: 544
      last in a chain to flop SI: 285
      last in a chain to flop SE: 12
    Design area 19440 um^2 53% utilization.

Global route had no overflow. On the platform's wire values its setup repair stopped at -20.3 ps at the enable of ``u_conjugate_bank.u_address_gate``, a gate that now sits among its 12 registers at the channel mouth, away from its enable logic. The platform's values read setup 27.5 ps worse than the extraction on run 13, so the path was left to the extraction and the routed repair.

Hold buffers
------------

Trials 7 and 8 were made after run 17 had started, on the same placement as run 17. In run 17 the tree stage inserted 1,071 hold buffers and global route 921, and 780 of the 840 at the tree stage of trial 5 served input ports (``scripts/hold_causes.sh`` on trial 5's tree with placement parasitics). The synthesis keeps the weak cells out of the netlist (``*xp*``), and with them the library's delay cells. An ``HB4xp67`` gives 34 ps at FF and 54 ps at SS into a small load, twice the delay of a ``BUFx2`` at 1.4 times its area, so a hold path needs half as many cells. Trial 7 frees ``HB1xp67`` to ``HB4xp67`` for the hold repair only::

    trial 7, tree stage:   Inserted 334 hold buffers.
    trial 7, global route: Inserted 742 hold buffers.
    worst slack max 19.1
    worst slack min 12.8
    hold buffers: 1076

Setup at global route rose from +1.4 ps (run 17) to +19.1 ps on the fitted wire values, since fewer cells load the data paths.

Run 17's earliest registers lie behind a gate that was 21.9 ps late and moved up a trunk stage of about 45 ps. Trial 8 moves a gate only when it is later than half the delay of the trunk buffer that it would skip, measured on the tree, and tries again after the tree is sized anew::

    g_stage\[4\].u_gate.u_icg moves a stage earlier, 29.5 ps late, stage 51.3 ps
    g_lane\[1\].u_lane.u_reciprocal.u_sum_gate.u_icg moves a stage earlier, 18.2 ps late, stage 31.9 ps
    registers: 291.5 to 351.1 ps, mean 327.5 ps
    hold buffers: 1116

Its spread at the tree stage is 59.6 ps against 64.4 ps in run 17, and its global route has 1,116 hold buffers, setup +18.1 ps and hold +12.9 ps on the fitted values, and no overflow.

Before and after
----------------

=====================================  ======================  ====================
Figure                                 Run 13 (release 1.2)    Run 16, trial 5
=====================================  ======================  ====================
Clock tree buffers of ``core_clk``      810                     498 (leaves 450)
and ``cfg_clk``                        and 67                  and 31, macros 11
Delay buffers                          42                      0
Register spread at SS                  94.7 ps (extracted)     64.6 ps (placement)
Hold buffers after global route        4,031                   1,738
Hold buffers last before a scan input   1,578                   285
Cell area at global route              19,669 um2              19,440 um2
=====================================  ======================  ====================

Not checked here: trials 1 to 4 and 6 did not reach global route. The routed layouts are those of run 17 (trial 5's tree with the larger gates) and run 18 (trial 8).
