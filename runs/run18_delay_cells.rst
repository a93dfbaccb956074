Run 18: hold repair with delay cells and trunk moves by the measured stage
==========================================================================

Run 18 routes run 16's trial 8 (``131138f``) and runs the later stages at ``765ec6a``, which merges it after release 1.3. It keeps run 17's placement and differs from run 17 in two changes of the tree and global-route stages (specification, Clock tree and Repair margins):

- the hold repair may use the library's delay cells ``HB1xp67`` to ``HB4xp67``, the second attempt at the hold-buffer target;
- a late gate moves up the trunk only when it is later than half the delay of the trunk buffer that it would skip, measured, and this is done twice, the second attempt at the skew target.

The tree and global route ran in run 16's trial 8 with 3 threads, detailed routing and the routed repair with 8, and ``make signoff THREADS=12`` at ``765ec6a`` redid the routed repair with the macro lead pass and the stages after it. It is not built from an empty build folder and is not a release.

Tree and hold buffers
---------------------

The tree stage left the ``core_clk`` registers at 291.5 to 351.1 ps at SS on placement parasitics, against 285.1 to 349.5 ps in run 17. Six gates moved up the trunk, each later than half its stage::

    g_stage\[4\].u_gate.u_icg moves a stage earlier, 29.5 ps late, stage 51.3 ps
    g_lane\[1\].u_lane.u_reciprocal.u_sum_gate.u_icg moves a stage earlier, 18.2 ps late, stage 31.9 ps
    g_lane\[1\].u_lane.g_tap\[3\].u_operand_gate.u_icg moves a stage earlier, 35.8 ps late, stage 51.3 ps

On the extracted layout before the routed repair (``scripts/clock_survey.sh`` on ``9_fill.odb`` and ``9_fill.spef``)::

    core_clk SS registers: 5210, arrival 280.6 to 332.5 ps (mean 313.0), skew 51.9 ps

The tree stage inserted 345 hold buffers and global route 771, 1,116 in all, and the routed repair none. Detailed routing took 1,849 s with 8 threads and ended with no violation. The filled layout read setup +18.1 ps at SS and hold +13.0 ps at SS and +10.7 ps at FF before the routed repair, which swapped no data cell. The macro lead pass took the macro branch to SLVT at three levels::

    eco: macro lead at SS 79.6 ps, target 95.0
    eco: macro branch root to SLVT (1 cells), lead at SS 86.8 ps
    eco: macro branch bank to SLVT (2 cells), lead at SS 93.5 ps
    eco: macro branch rise to SLVT (4 cells), lead at SS 99.2 ps

Sign-off and own scripts
------------------------

``make signoff THREADS=12`` at ``765ec6a`` redid the routed repair and the stages after it and ran sign-off and the own scripts::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rebinner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off read setup +18.1 ps at SS, hold +13.1 ps at SS and +11.4 ps at FF in both modes, port skew 15.4 ps, clock slew 41.5 ps at TT and IR drop 1.34%, with 61,836 placed cells and 8,080.5 um2 of cell area.

``make power-figures`` gave 20.504 mW at full load, 17.126 mW at partial load (0.835) and 1.305 mW idle (0.064), and the tree's own buffers take 3.700 mW at full load::

    clock tree                      544      3.700  18.0%      3.005  17.5%      0.983  75.3%

Every own script passed but the power ratio: gated share 97.6%, 7 SLVT cells and no RVT, scan shift of 16 chains, the four-state reset, and the macro lead at 99.2 ps at SS and 47.6 ps at FF (``scripts/clock_tree.sh``), with register skew on the final layout of 51.9 ps at SS and 43.7 ps at FF.

Leaf clusters of 24, at global route
------------------------------------

A third change aimed at the tree's buffer power, of which the leaves take two thirds in run 17 (2.513 of 3.723 mW, 0.814 mW of it their internal power). Run 19 built the tree of ``765ec6a`` with leaves of at most 24 registers within 50 um on run 17's placement (branch ``leaf24``, 8 threads)::

    clock tree: 152 gates, 340 leaves, 32 stage buffers
    registers: 282.8 to 352.0 ps, mean 324.8 ps
    hold buffers: 1025
    worst slack max 14.3
    worst slack min 12.3

It has 340 leaves against 450, 250 of them ``BUFx4``, and 32 stage buffers against 48, and its register spread at the tree stage grew from 59.6 to 69.2 ps. The run was stopped in detailed routing to leave the machine to run 18's own scripts, so its power was not measured.

Before and after
----------------

=======================================  ======================  ======================  ==========
Figure                                   Run 17 (release 1.3)    Run 18                  Target
=======================================  ======================  ======================  ==========
Register skew of ``core_clk`` at SS,     62.0 ps                 51.9 ps                 43.4 ps
extracted, before the routed repair
Hold buffers                             1,992                   1,116                   1,500
Clock tree buffer power, full load       3.723 mW                3.700 mW                3.6 mW
Setup and hold before the routed repair  +6.3, +1.1 ps           +18.1, +10.7 ps
=======================================  ======================  ======================  ==========

The hold-buffer target is met. The skew is 8.5 ps above its target after the second attempt. The ten earliest registers (280.6 ps) lie behind ``g_lane[1].u_lane.u_lane_gate_15``, which moved up the trunk when it was 20.0 ps late over a stage of 33.0 ps, and the ten latest (332.5 ps) behind ``g_lane[1].u_lane.g_tap[0].u_operand_gate``. The trunk now gives most of the spread::

      part         range over registers   latest-earliest   10 latest-10 earliest   share of variance
      trunk        199.0/230.3/258.1          57.3              57.3                     44%
      gate         0.0/28.6/46.1              -6.4              -6.4                     10%
      stage        0.0/11.3/50.2               0.0               0.0                     36%
      buffers      20.4/41.8/53.4              0.5               0.5                      9%

A move up the trunk is a step of 31 to 51 ps, so a gate that is 20 ps late ends about as far early, and the sizing that follows cannot slow it enough. Finer steps would need a delay between the trunk and such a gate, a further cell at the gate's input.
