Run 7: repair margins, clock leaves and the macro branch, judged at global route
================================================================================

Run 7 rebuilt the clock tree and the global route of run 4's placement (``build/trial6`` and ``build/trial7``, each from a copy of run 4's ``5_place.odb``, RTL ``f0b116d``) to settle three faults of run 4 before a new full run: hold misses that appear only after extraction, a clock leaf whose slew broke the limit at TT, and a macro clock branch whose lead collapsed at FF. Neither trial was routed. Their figures are on the flow's estimated parasitics.

Repair margins
--------------

Run 4 repaired hold with a 5 ps margin after the tree and at global route, both on estimated parasitics, and then missed hold at FF by 4.2 ps on 8 endpoints of the extracted layout. ``flow/slack_gap.tcl`` reports every endpoint's slack at one corner, either on the global-route estimate (a fresh ``global_route`` of ``7_global_route.odb``) or on the extracted layout (``final.odb`` with ``final.spef``), and ``flow/slack_gap.py`` compares the two. One corner is loaded per session, as sign-off does.

.. code-block:: text

   make stage-slack_gap BUILD=build/gap-grt-fast GAP_CORNER=fast GAP_DB=7_global_route.odb GAP_SPEF= GAP_NAME=grt
   make stage-slack_gap BUILD=build/gap-ext-fast GAP_CORNER=fast GAP_DB=final.odb GAP_SPEF=final.spef GAP_NAME=ext
   python3 flow/slack_gap.py build/gap-grt-fast/grt_fast_min.txt build/gap-ext-fast/ext_fast_min.txt

=============  =========  ============  ==========  ===============  ============  ==========================
Check          Endpoints  Mean loss     Worst loss  Within 20 ps at  Their worst   Worst slack, estimate and
                          (ps)          (ps)        the estimate     loss (ps)     extracted
=============  =========  ============  ==========  ===============  ============  ==========================
Hold at FF     17,928     6.4           42.7        4,505            13.6          +0.6 and -4.2 ps
Hold at SS     17,928     14.9          78.7        12               9.8           +17.6 and +5.3 ps
Setup at SS    18,373     -22.9 (gain)  55.1        35               -16.9 (gain)  +0.5 and +25.9 ps
Setup at FF    18,373     -12.7 (gain)  45.9        0                none          +213.4 and +224.4 ps
=============  =========  ============  ==========  ===============  ============  ==========================

The endpoints that decide the margin are those that the repair leaves close to it. At FF, the 4,505 hold endpoints within 20 ps of the estimate gain 1.1 ps on average, but lose 6.5 ps at the 99th percentile and 13.6 ps at worst. The hold margin of both repairs is therefore 15 ps (``HOLD_MARGIN_PS``). The worst of the 8 misses lost 13.6 ps, from +9.4 ps to -4.2 ps (``g_lane[1].u_lane.valid_9/SI``). Setup endpoints within 20 ps of the estimate gain 17 to 34 ps on extraction, so the setup margin stays at 0.

Clock leaves
------------

The leaf that broke the slew limit, ``clknet_3_6_0_core_clk_regs``, drove ten ungated flops from 85 to 188 um in x (the address generator's and the banks' stall flops, lane 0's input valid, stage valid bits 8 to 10). The tree builder clusters register sinks by buffer load only, and the ungated flops are few (105 clusters over the whole logic band). The tree is now built with at most 16 flops within 40 um to a leaf, and at most four clock gates within 60 um to a branch, where run 4 allowed 168 um:

.. code-block:: text

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 60.0 um.
   [INFO CTS-0029]  Register sinks will be clustered in groups of up to 16 and with maximum cluster diameter of 40.0 um.

Run 4's power breakdown puts 6.74 mW of its 24.19 mW in the tree's 841 ``BUFx12`` cells, 4.09 mW of it internal power. Of the 794 tree buffers of trial 6, 598 are leaves, mostly driving 8 to 16 sinks. ``-sink_clustering_buffer BUFx4`` changed only 30 of them, so trial 7 swaps every leaf to ``BUFx4`` once the tree is built. The tree's vectorless power on the placement estimate (``report_power``, clock group, TT) fell from 2.91 to 2.22 mW, and its internal part from 1.76 to 1.14 mW.

Macro branch
------------

The branch of run 4 had a root buffer and one buffer a channel, with about 600 um of wire between them, and its 205 ps were mostly wire delay. The new branch has a root, a buffer for each bank, and a buffer halfway up and one at the top of each channel, each driving no more than about 70 um. From the tree's root buffer its delay is 214.5 ps at SS, about 54 ps a stage, and the taps on offer are the tree's trunk nets or the clock port:

.. code-block:: text

   macro clock stages: 214.5 ps
   tap clknet_0_core_clk: macros 320.8 to 321.5 ps, target 318.5
   tap core_clk: macros 291.3 to 292.1 ps, target 318.5
   macro clock: tap clknet_0_core_clk, macros 320.8 to 321.5 ps, registers 377.7 ps mean, lead 56.5 ps

A first branch with two buffers on the way up each channel took 251 ps, which no tap could bring within 20 ps of the 60 ps target.

Results
-------

==================================  =============  ============================  ============================
Figure                              Run 4          Trial 6                       Trial 7
==================================  =============  ============================  ============================
Leaves, clock gate clusters         load, 168 um   16 within 40 um, 4 in 60 um   the same, leaves ``BUFx4``
Hold margin, tree and global route  5 and 5 ps     5 and 15 ps                   15 and 15 ps
Hold buffers after the tree         1,637          1,618                         3,836
Hold buffers at global route        522            2,429                         504
Macro lead on placement estimate    52.0 ps        74.2 ps                       56.5 ps
Setup WNS at global route           +0.5 ps        -2.6 ps                       -5.0 ps (TNS -6.4 ps)
Hold WNS at global route            +1.3 ps        +11.7 ps                      +14.5 ps
Overflow                            0              0                             0
Cell area                           19,600 um2     19,739 um2                    19,682 um2
==================================  =============  ============================  ============================

Trial 7 is the flow of the closing run. The 15 ps margin costs about 2,200 hold buffers more than run 4 (1,586 of the 4,340 end at a scan input), some 0.3 mW by run 4's breakdown of its hold buffers. The setup misses at global route are on lane paths that gain 17 to 34 ps on extraction. Neither trial was routed, so routed hold, clock slew and the lead at FF are judged on the closing run.
