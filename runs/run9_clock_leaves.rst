Run 9: wide clock leaves split in the tree stage
================================================

Run 9 takes commit ``cc284e0`` (wide leaves split onto buffers at their halves' centres, ``BUFx4`` only on leaves of at most 16 sinks within 30 um) through routing and sign-off. It is not a clean run. A fresh clone of ``cc284e0`` was given run 8's build up to detailed placement, with the stamps, whose inputs are unchanged at that commit, so ``make signoff THREADS=12`` started at the clock tree. Its detailed routing was killed for lack of memory while two sign-off runs of run 8 shared the machine, and was started again with 14 threads. Before that restart the checkout took four files from the later commits: the corrected shift constraints, the pending list, the routed repair's file-time fix and the damaged-chain rule of ``checks.mk``. None of them is an input of a stage before the routed repair.

Flow
----

.. code-block:: text

   clock tree: 40 buffers split wide leaves
   clock tree: 580 leaf buffers are BUFx4_ASAP7_75t_L, 38 larger leaves keep BUFx12_ASAP7_75t_L
   macro clock: tap core_clk, macros 291.3 to 292.1 ps, registers 375.6 ps mean, lead 83.9 ps
   eco: before slow max worst slack 21.8 tns 0.0
   eco: before slow min worst slack 1.7 tns 0.0
   eco: before fast max worst slack 220.1 tns 0.0
   eco: before fast min worst slack 4.3 tns 0.0
   eco: no misses, the layout is unchanged and is saved without routing (89 s)

Global route ended at +0.1 ps of setup and +14.9 ps of hold with 4,291 hold buffers and no overflow, and detailed routing without a violation in 39 minutes on 14 threads.

Clock tree
----------

``scripts/clock_tree.sh`` on the final layout:

.. code-block:: text

   core_clk SS registers: 5211 sinks, insertion 303.2 to 444.0 ps (mean 347.8), skew 140.7 ps (limit 86.8): FAIL, worst clock slew 58.5 ps
   core_clk SS macros: 8 sinks, insertion 246.8 to 250.8 ps, lead 99.0 ps (at most 110): pass
   core_clk FF registers: 5211 sinks, insertion 178.4 to 257.4 ps (mean 201.0), skew 79.0 ps (limit 86.8): pass, worst clock slew 45.1 ps
   core_clk FF macros: 8 sinks, insertion 146.5 to 150.4 ps, lead 52.6 ps (at least 42): pass
   core_clk TT registers: 5211 sinks, insertion 223.6 to 325.1 ps (mean 254.0), skew 101.5 ps (limit 86.8): FAIL, worst clock slew 47.1 ps

The worst clock slew at TT fell from 104.9 to 47.1 ps, so the split mends the slew. It also adds a buffer stage to the split sinks, which the tree's balancing does not see, and the latest register now arrives 96 ps after the mean at SS, where run 8's arrived 60 ps after it.

Sign-off
--------

``make signoff`` gives **SIGNOFF FAIL**: 27 checks pass, and clocks and record fail. Slack passes in every mode and corner, with the corrected shift constraints.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 327 s
   FAIL  clocks       14 of 17 items passed, 770 s
           fail port_skew/func/TT/core_clk: 0.051079 ns (at most 0.0434), u_direct_bank.stall$_DFF_P_/CLK at 0.2883, mean 0.2372; 3 of 367 port registers over
           fail pending/slew/*/TT: nothing fails under the pending row rebinner:clocks:slew/*/TT: remove the row
           fail port_skew/func/SS/core_clk: 0.069848 ns (at most 0.0434), u_conjugate_bank.stall$_DFF_P_/CLK at 0.3942, mean 0.3243; 3 of 367 port registers over
   FAIL  record       14 of 17 items passed, 0 s
   SIGNOFF FAIL rebinner (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

The record failure compares against the record of run 4 that commit ``cc284e0`` still held. The slew row of the pending list now has nothing under it and is removed.

===================================  ======================  ======================
Figure                               Run 8                   Run 9
===================================  ======================  ======================
Setup at SS (sign-off)               +8.1 ps                 +18.8 ps
Hold at FF and SS, functional        +6.0 and +19.7 ps       +4.3 and +14.0 ps
Hold in shift                        -129.9 ps (release)     +4.3 ps at FF
Clock slew at TT                     104.9 ps, 18 pins       47.1 ps
Port skew, core clock                49.8 ps                 69.8 ps at SS, 51.1 ps at TT
Register skew at SS (own script)     106.3 ps                140.7 ps
Macro lead at SS and FF              99.3 and 52.1 ps        99.0 and 52.6 ps
IR drop                              1.24%                   1.38%
Power (sign-off, workload run)       79.2 mW                 79.6 mW
DRC, LVS, routing                    0, pass, 0              0, pass, 0
===================================  ======================  ======================

The split mends the clock slew and makes the port skew worse. The three stall flops, which each sit next to the enables and gates that they drive, are port registers of the output stream's ready, and they lie on split leaves one buffer deeper than the rest of the tree. The next change should keep the balance: give every sibling leaf of a split the same stage, or cluster the ungated flops of the output stall by hand and feed them from the trunk at the mean arrival. Neither was tried in this session, and the layout of record stays release 1.0 (run 8).
