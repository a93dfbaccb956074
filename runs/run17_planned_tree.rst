Run 17: the planned clock tree from an empty build folder
=========================================================

Run 17 is ``make signoff THREADS=12`` in a clean clone of ``6c853a8`` with an empty build folder: the planned clock tree, the scan order by clock gate, and the hold repair at global route on wire values fitted to run 13's extraction (specification, Clock tree, Repair margins and Test). Every stage ran once, in 69 minutes from synthesis to the final views, and detailed routing took 1,546 s against 4,303 s in run 13.

======================  ========  ====================================
Stage                   Time      Result
======================  ========  ====================================
synthesis to placement  1,093 s   61,403 cells synthesized
tree                    664 s     545 tree buffers, 1,071 hold buffers
global route            442 s     no overflow, 1,992 hold buffers
detailed route          1,546 s   0 violations
fill, routed repair     113 s     1 cell swapped
======================  ========  ====================================

Tree
----

The tree stage built 16 taps for ``core_clk``, 2 for ``cfg_clk``, 450 leaves and 48 stage buffers, and sized them in 20 rounds, with eight gates moved a stage up the trunk. It left the ``core_clk`` registers at 285.1 to 349.5 ps at SS on placement parasitics::

    clock tree core_clk: 16 taps, 108 gates, 105 ungated registers on 19 leaves
    clock tree cfg_clk: 2 taps, 12 gates, 28 ungated registers on 2 leaves
    clock tree: 152 gates, 450 leaves, 48 stage buffers
    registers: 285.1 to 349.5 ps, mean 325.4 ps
    macro clock: tap clock_root_core_clk_net, macros 257.1 to 257.9 ps, registers 325.4 ps mean, lead 68.0 ps

On the extracted layout before the routed repair (``scripts/clock_survey.sh`` on ``9_fill.odb`` and ``9_fill.spef``) the register skew of ``core_clk`` at SS is 62.0 ps::

    core_clk SS registers: 5210, arrival 275.8 to 337.8 ps (mean 311.4), skew 62.0 ps
      part         range over registers   latest-earliest   10 latest-10 earliest   share of variance
      trunk        196.3/228.8/256.2          43.9              13.6                     12%
      gate         0.0/28.6/47.3              11.9              15.4                     23%
      stage        0.0/11.3/50.2               0.0              27.6                     63%
      buffers      20.4/41.6/51.3              5.1               1.9                     -0%
      wire         0.0/1.1/4.6                 1.1               1.4                      2%

No delay chain is left, and the spread comes from the balance itself. The earliest registers (275.8 ps) lie behind ``g_lane[0].u_lane.g_tap[0].u_operand_gate``, which was 21.9 ps late and was moved a whole trunk stage up, and so became about as early as it had been late, since the stage that it skipped took about twice that. The latest (337.8 ps) lie behind ``g_lane[1].u_lane.u_lane_gate_8``, a gate of eight registers whose gate takes 40.5 ps and whose leaf 47.1 ps. The target of 43.4 ps is missed by 18.6 ps in this first attempt.

Macro lead
----------

The macro branch was fed from the clock root's output, the candidate nearest 80 ps at SS, for 68.0 ps on placement parasitics. On the filled layout ``scripts/clock_tree.sh`` read 77.8 ps at SS and 40.9 ps at FF, below the FF bound of 43.5 ps, as the review had foreseen (finding 2 of the review of the planned tree): the lead is a difference of cell delays and falls from SS to FF by their ratio, about 0.53. The routed repair now takes the macro branch to the SLVT flavor a level at a time from its root while the lead at SS is below 95 ps (``7e5c9c8``), and the repair was run again on the same filled layout::

    eco: macro lead at SS 77.8 ps, target 95.0
    eco: macro branch root to SLVT (1 cells), lead at SS 85.1 ps
    eco: macro branch bank to SLVT (2 cells), lead at SS 91.8 ps
    eco: macro branch rise to SLVT (4 cells), lead at SS 97.4 ps

which gives 97.4 ps at SS and 47.9 ps at FF. No wire changed.

Hold buffers
------------

The tree stage inserted 1,071 hold buffers and global route 921, 1,992 in all against 4,031 in run 13, and the routed repair none. At the tree stage 780 of 840 hold buffers in the same tree (run 16, trial 5) served input ports, whose budgets count from the mean register arrival: the port registers and the reference register share only the top of the trunk, so the 5% derates apply to most of 300 ps of insertion on both sides. Scan inputs now take 285 chain ends against 1,578 in run 13, since neighbours on a chain share a gate. The target of 1,500 is missed by 492 in this first attempt.

Timing
------

On the filled layout the routed repair read setup +6.3 ps at SS and hold +1.1 ps at SS and +2.6 ps at FF, and one swap to RVT raised the worst hold to +6.2 ps at FF. The first sign-off of run 17 passed every check but the record (28 passed), which failed because the cell area fell from 8,308.6 to 8,111.1 um2 with the hold buffers::

    FAIL  record       18 of 19 items passed, 0 s
            fail cell_area_um2: 8111.1, recorded as 8308.6 (within 166)
    SIGNOFF FAIL rebinner (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off and own scripts
------------------------

After the routed repair was run again, ``signoff run --record`` gave SIGNOFF PASS (28 passed) and renewed ``runs/signoff.csv``, and ``make signoff`` at ``32f4a3c``, in which every stage kept its stamp, ran sign-off and the own scripts::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rebinner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off read setup +5.9 ps at SS, hold +12.6 ps at SS and +5.4 ps at FF in both modes, shift setup +1.95 ns, port skew 15.4 ps, clock slew 39.4 ps at TT and IR drop 1.59% (``VDD``) and 1.49% (``VSS``), whose worst point is a tap buffer in the channel between the conjugate bank's macros. Every own script passed but the power ratio: gated share 97.6%, 7 SLVT and 1 RVT cells, scan shift of 16 chains with two lockup latches, four-state reset on RTL and netlist, and each damaged-input run failed as it must. ``make power-figures`` gave::

    full     test=workload,seed=1     16814.412-27480.396      12288   12288    8192       20.693     1.000
    partial  test=partial,seed=2      86111.192-96777.176      12288   12288    8168       17.356     0.839
    idle     test=idle,seed=10        2195.556-12861.540       12288       0       0        1.332     0.064
    clock tree                      545      3.723  18.0%      3.027  17.4%      1.006  75.6%

Before and after
----------------

=======================================  ======================  ======================
Figure                                   Run 13 (release 1.2)    Run 17
=======================================  ======================  ======================
Register skew of ``core_clk`` at SS,     94.7 ps                 62.0 ps
extracted, before the routed repair
Insertion at SS, extracted               301.9 to 396.6 ps       275.8 to 337.8 ps
Clock tree buffers, both clocks          877                     545
Delay buffers                            42                      0
Hold buffers, tree and global route      4,031                   1,992
Cell area                                8,308.6 um2             8,111.1 um2
Detailed routing                         4,303 s                 1,546 s
Macro lead at SS and FF, final layout    96.8 and 51.1 ps        97.4 and 47.9 ps
Clock tree buffer power, full load       5.208 mW                3.723 mW
Standard cells, full and partial load    22.233 and 18.564 mW    20.693 and 17.356 mW
Sign-off setup and hold                  +16.6 and +8.1 ps       +5.9 and +5.4 ps
=======================================  ======================  ======================

Not checked in this record: the setup margin of the hold repair at global route (review finding 6) was not applied, because the run had started its global route when it was proposed.
