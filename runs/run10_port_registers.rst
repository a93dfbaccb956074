Run 10: port registers balanced in the tree stage
=================================================

Run 10 is ``make signoff THREADS=12`` on a fresh clone with ``build/`` linked to an empty cache folder. The clone was made at ``d1a9e79`` and built through detailed placement there, and its placement is identical to run 8's (``5_place.odb`` has the same MD5 sum). It was then brought to ``537886c``, whose changes touch only the clock-tree stage and later, and ``make signoff`` went on from the tree, the earlier stages being current by their content stamps. It is not a release: the routed repair stopped on a flow error, and the final views were made from the filled layout without it (below).

Clock tree
----------

Run 9 split wide ungated leaves onto buffers one stage below them, which mended the clock slew and left three stall flops 70 ps after the port-register mean. Run 10 splits a wide leaf into twins on the same input net, so no sink moves deeper, and then moves each port register that lies more than 25 ps from the port-register mean to the tap of its own gating domain, within 60 um, that brings it nearest the mean with a clock slew under 60 ps at SS. The candidates are timed together, one candidate of each register in each of four timing updates.

.. code-block:: text

   clock tree: 20 twin buffers split wide leaves
   clock tree: 580 leaf buffers are BUFx4_ASAP7_75t_L, 38 larger leaves keep BUFx12_ASAP7_75t_L
   port registers: 353, mean clock arrival 342.9 ps, 326.6 to 414.3 ps
   u_direct_bank.stall$_DFF_P_/CLK moves from clock_split_16_net to delaynet_28_core_clk through a leaf buffer, 3.5 ps off
   u_address.stall$_DFF_P_/CLK moves from clknet_3_6_0_core_clk_regs to clknet_1_0_0_core_clk_regs, 1.8 ps off
   port registers: 326.6 to 366.9 ps against a mean of 339.7 ps
   registers: 323.2 to 427.9 ps, mean 375.1 ps
   macro clock: tap core_clk, macros 291.3 to 292.1 ps, registers 375.1 ps mean, lead 83.4 ps

Twenty-one port registers moved, ten of them onto a new ``BUFx4`` of their own. The figures are on placement parasitics at SS.

A first attempt also moved every clock gate whose registers lay more than 30 ps from the register mean, which brought the register skew at SS from 119.5 to 91.2 ps on placement parasitics. It took away the useful skew of pipeline stages whose gates the builder had left late: lane 1's stage 10 gate moved 38 ps earlier while its stage 9 gate stayed, and global routing missed setup by 32.4 ps on that path (``g_lane[1].u_lane.use_9[1]`` to ``tree_sum_10[19]``), against +0.1 ps in run 9. That attempt was stopped in detailed routing, and the gate moves were dropped.

Flow
----

=================================  =========================  ===========================
Stage                              Setup at SS                Hold
=================================  =========================  ===========================
Tree, placement parasitics         +1.2 ps                    +14.9 ps, 3,989 hold buffers
Global route                       -11.0 ps                   +14.8 ps, 4,353 hold buffers
Filled layout, extracted           -1.7 ps, one endpoint      +11.8 ps at SS, +7.5 ps at FF
=================================  =========================  ===========================

Global routing had no overflow, and detailed routing ended without a violation in 40.5 minutes. The one setup miss is the path from ``dfill_addr[6]`` into ``u_direct_fill.ready_flop``. That flop was one of the late ungated port registers, and its lateness had given the input path its margin, so balancing it costs the path the same amount. The global-route repair did not recover it.

The routed repair resized one buffer (``input4046``) and took up the wires of 246 nets. Its detailed routing again worked over the whole die, as in runs 6 and 6b: 1,140 violations after 13 minutes of iteration 0, and a DRT-1231 (a pin without an access point) in iteration 2. The stage's retry then failed to find the named instance, because it stripped the escapes from the name that the router prints, and the flow stopped. That lookup is fixed in ``9c0fafb``. The routing of the repair stays open.

The final views were then made from the filled layout: ``10_eco.odb`` and ``10_eco.spef`` are copies of ``9_fill.odb`` and ``9_fill.spef``, and ``make signoff`` went on from the final stage. So the layout carries the one setup miss above.

Sign-off
--------

``make signoff`` gives **SIGNOFF FAIL**: 26 checks pass, and slack, clocks and record fail. The clock failures are only the two port-skew rows of the pending list, under which nothing fails any more, and the rows are removed. Port skew passes at every corner and in both modes, and the clock slew at TT stays under the limit.

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 422 s
           fail setup/func/SS: -0.02128 ns (at least 0), dfill_addr[6] to u_direct_fill.ready_flop$_SDFF_PN0_/D; 2 of 12500 endpoints miss, by 0.03765 ns in all
   FAIL  clocks       16 of 18 items passed, 1012 s
           fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row rebinner:clocks:port_skew/func/SS/core_clk: remove the row
           fail pending/port_skew/func/TT/core_clk: nothing fails under the pending row rebinner:clocks:port_skew/func/TT/core_clk: remove the row
   FAIL  record       15 of 19 items passed, 0 s
   SIGNOFF FAIL rebinner (not signed off): 26 passed; failed: slack, clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults
   port_skew/func/SS/core_clk pass 0.041691 ns (at most 0.0434), u_conjugate_fill.beat_data[74]$_DFF_P_/CLK at 0.2806, mean 0.3223; 0 of 367 port registers over
   port_skew/func/TT/core_clk pass 0.029492 ns (at most 0.0434), g_lane[1].u_lane.u_reciprocal.inner_rows[193]$_DFF_P_/CLK at 0.2062, mean 0.2357
   slew/func/TT pass 48.917 ps (at most 60), u_weight_unit.g_tap[0].total_carry_7[2]$_DFF_P_/CLK; 0 of 5630 pins over

The record compares against run 8's record and was not written again, since run 10 is not a release.

===================================  ======================  ======================  ======================
Figure                               Run 8                   Run 9                   Run 10
===================================  ======================  ======================  ======================
Setup at SS (sign-off)               +8.1 ps                 +18.8 ps                -21.3 ps, 2 endpoints
Hold at FF and SS, functional        +6.0 and +19.7 ps       +4.3 and +14.0 ps       +7.5 and +22.4 ps
Hold in shift                        -129.9 ps (release)     +4.3 ps at FF           +7.5 ps at FF
Clock slew at TT                     104.9 ps, 18 pins       47.1 ps                 48.9 ps
Port skew, core clock, SS            49.8 ps                 69.8 ps                 41.7 ps
Port skew, core clock, TT and FF     below 43.4 ps           51.1 and 41.4 ps        29.5 and 24.6 ps
Register skew (sign-off figure)      100.0 ps                134.0 ps                88.0 ps
IR drop                              1.24%                   1.38%                   1.36%
DRC, LVS, routing                    0, pass, 0              0, pass, 0              0, pass, 0
===================================  ======================  ======================  ======================

Port skew is mended at its cause, and the one new miss comes from the same move. The latest port registers of runs 8 and 9 included ``u_direct_fill.ready_flop``, whose late clock gave the input path from ``dfill_addr`` its margin. The next step is to move a port register only as far as the window needs (to about 30 ps from the mean, which keeps part of that margin), or to shorten the input path's logic in the global-route repair with a setup margin on the port paths. Neither was tried, and the routed repair's routing remains the open item that it was.

Own scripts
-----------

.. code-block:: text

   core_clk SS registers: 5211 sinks, insertion 301.3 to 396.3 ps (mean 345.6), skew 95.0 ps (limit 86.8): FAIL, worst clock slew 60.2 ps
   core_clk SS macros: 8 sinks, insertion 247.9 to 250.8 ps, lead 96.1 ps (at most 110): pass
   core_clk FF registers: 5211 sinks, insertion 173.4 to 228.8 ps (mean 199.8), skew 55.4 ps (limit 86.8): pass, worst clock slew 44.9 ps
   core_clk FF macros: 8 sinks, insertion 147.3 to 150.7 ps, lead 50.6 ps (at least 44): pass
   full     test=workload,seed=1   std_cell_mw 22.284  ratio 1.000
   partial  test=partial,seed=2    std_cell_mw 18.632  ratio 0.836  at most 0.65, FAIL
   idle     test=idle,seed=10      std_cell_mw  1.565  ratio 0.070  at most 0.15, pass

The FF lead bound is 43.5 ps, printed rounded. The register skew at SS falls from 140.7 ps (run 9) to 95.0 ps and stays above the tree's target, and the power ratios are as in run 8. At TT the register skew is 67.4 ps (pass) with a worst clock slew of 48.9 ps. The scan shift simulation passes on 16 chains of 351 to 352 flops (5,625 in all), and the four-state simulation of the final netlist passes.
