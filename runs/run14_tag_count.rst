Run 14: counted output tag
==========================

Run 14 tried a third change of the design for the partial-load target. Run 13's breakdown gave the stage tags 0.652 mW at full load and 0.652 mW at partial load, most of it the 17-bit tag (channel and first row) that every position carried from stage 1 to stage 17 only so that the output stage could send it. A cut that every load pays alike lowers the ratio, so commit ``4915469`` counted the tag beside stage 17 instead, with a counter that steps in the sequencer's order as each valid position leaves that stage. The channel still reached the address generator's stage 3. The bench passed (14 runs), a copy with a counter that missed the view wrap failed it, and the changed sections of the specification were reviewed (design review, Review of the counted output tag). The floorplan kept the outline of RTL freeze (core 234.58 x 157.68 um), at 51.8% starting utilization.

The run was ``make signoff THREADS=12`` on a clean clone of ``4915469`` with an empty build folder, and it was restarted at the routed repair on commit ``83624c0``.

Flow
----

Synthesis gave 61,103 cells, 300 fewer than run 13, with 5,384 flops in place of 5,625. Every stage ran unchanged. At global route the flow read setup at -1.5 ps and hold at +15.0 ps at SS with no overflow, and detailed routing took 4,358 s and ended with no violation.

==========================  ===========  ===========
Stage                       Run 11       Run 14
==========================  ===========  ===========
Synthesis (s)               137          164
Global placement (s)        744          687
Clock tree (s)              726          603
Global route (s)            284          222
Detailed route (s)          4,303        4,358
Routed repair (s)           143          164
==========================  ===========  ===========

Run 11's column is the last run of the whole flow. Runs 12 and 13 started from its filled layout.

Routed repair
-------------

The filled layout came with setup +22.0 ps at SS, hold -13.3 ps at SS and +4.2 ps at FF, and a register skew of 110.5 ps at SS. The skew pass swapped 93 clock cells and brought the skew to 85.7 ps. The slack pass then swapped six data cells to RVT. The hold miss was a scan input port that reaches the first register of chain 7 (lane 1, tap 0 product) through its input buffer alone::

    eco: swap input4194 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, min slack at g_lane[1].u_lane.g_tap[0].sum_9[11]$_DFF_P_/SI -13.3 to 0.4, max slack through it 407.3

With 0.4 ps left, below the buffer repair's 1 ps, the stage added one hold buffer and routed 43 nets again in a new router session. That session did not converge. It reported 972 violations after its first pass and 960 after its second, about 25 minutes each at 12 threads, as the probes of run 13 had on run 11's layout, and it was stopped.

Commit ``83624c0`` mends such a miss at the capturing register instead. The register's clock cells take the SLVT flavor, leaf first, as long as no register leaves the window, the slew stays within its limit, setup keeps its guard and the worst hold of the block rises. One leaf buffer sufficed, and no wire changed::

    eco: clock swap for hold clkbuf_2_3__f_g_lane[1].u_lane.g_tap[0].product_clk BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL, min slack at g_lane[1].u_lane.g_tap[0].sum_9[11]$_DFF_P_/SI 0.4 to 6.1, 8 registers now 397.3 to 397.4 ps, slew 19.8 ps
    eco: no misses left for new cells, the wires are unchanged and are saved without routing (163 s)

Sign-off
--------

``make signoff`` gave SIGNOFF FAIL (27 passed, failed: slack, record). The functional mode passed at every corner, with setup +22.0 ps at SS and hold +6.8 ps at SS and +4.5 ps at FF. Shift-mode hold missed at two scan outputs::

    FAIL  slack        39 of 42 items passed, 303 s
            fail output_hold/shift/SS: -0.007041 ns (at least 0), u_config_regs.u_reciprocal.inner_sum_2[6]$_DFF_P_/QN to scan_out[14]; 1 of 92 endpoints miss, by 0.007041 ns in all
            fail output_hold/shift/FF: -0.016762 ns (at least 0), u_config_regs.u_reciprocal.inner_sum_2[6]$_DFF_P_/QN to scan_out[14]; 2 of 92 endpoints miss, by 0.02071 ns in all

Chain 14 of this layout ends on a ``cfg_clk`` register, whose clock arrives at 193 ps at SS, while the shift-mode output budget counts from the ``core_clk`` register nearest the mean arrival (321 ps). Its path to ``scan_out[14]`` has one port buffer, and the RVT flavor of such a buffer gained 13.7 ps at SS on the input side, so a swap is not expected to make up 16.8 ps at FF, where cell delays are about half those at SS. Run 13's shift-mode hold was +8.1 ps. The routed repair times the functional mode only and did not see the miss. The record check failed as well, since the design's endpoint count and hold slack differ from the record of run 13.

Other sign-off figures: IR drop 1.08%, port skew 38.8 ps, clock slew at TT 43.3 ps, mutants 90% and 90% of control mutants, 64,998 placed cells.

Power
-----

``make power-figures`` on run 14's final netlist and SPEF:

=======  ====================  ====================  ==============
Load     Run 13 (mW)           Run 14 (mW)           Of full load
=======  ====================  ====================  ==============
Full     22.233                21.620                1.000
Partial  18.564                18.044                0.835 to 0.835
Idle     1.561                 1.550                 0.070 to 0.072
=======  ====================  ====================  ==============

=================  ==================  ==================  ==================  ==================
Unit               Full, run 13 (mW)   Full, run 14 (mW)   Partial, run 13     Partial, run 14
=================  ==================  ==================  ==================  ==================
stage tags         0.652               0.223               0.652               0.220
clock tree         5.208               5.033               4.247               4.082
lanes              9.805               9.941               8.079               8.180
everything else    6.568               6.423               5.586               5.562
=================  ==================  ==================  ==================  ==================

The stage tags and the clock tree lost 0.60 mW at both loads, and the lanes gained 0.14 mW at full load and 0.10 mW at partial load with their new placement and hold buffers, so full load fell by 0.61 mW and partial load by 0.52 mW. The ratio stayed at 0.835 (0.8346 against 0.8350). The change lowers every load by 2.8% and does not move the ratio, so the third attempt misses the target as well.

Decision
--------

The counted tag is taken back (commit ``2ba2166``). Its layout needs a scan chain that does not end on a ``cfg_clk`` register, or a lockup latch in front of such a scan output, which means stitching and routing again, and its gain is 0.6 mW on a ratio that it leaves in place. The flow keeps the repair of ``83624c0``, which leaves run 13's layout as it was (run 15).

Own scripts
-----------

The project's own scripts on run 14's final layout:

==========================  ================================================================
Script                      Result
==========================  ================================================================
Clock-gated share           97.5% (5,255 of 5,388 flops), pass
Vt mix                      29 SLVT, 71 RVT, 64,898 LVT, pass
Register skew               85.7 ps at SS, 64.8 ps at TT, 54.0 ps at FF, pass
Macro lead                  105.3 ps at SS, 56.3 ps at FF, pass
Scan shift                  16 chains of 336 to 337 flops, pass
Four-state reset            pass on the final netlist
Power ratios                partial 0.835 (missed), idle 0.072
==========================  ================================================================

Run 15
------

Run 15 is ``make signoff THREADS=12`` of commit ``2ba2166``, in which the tag is carried again, in a copy of run 13's build. Every stage up to fill kept run 13's content stamp, the routed repair ran again with the flow of ``83624c0``, and since the worst hold after the swaps was 8.1 ps its clock pass for hold did nothing. The repair wrote a database equal to run 13's, so final, views and GDS were not redone, and ``final.def`` and ``final.v`` have run 13's MD5 sums.

Sign-off gave SIGNOFF PASS (29 passed, record 19 of 19, compared with run 13's), with run 13's figures: setup +16.6 ps at SS, hold +9.7 ps at SS and +8.1 ps at FF in both modes, port skew 38.2 ps, clock slew at TT 47.8 ps and IR drop 1.34%. The own scripts gave run 13's results as well: every one passes but the partial-load ratio (full 22.233 mW, partial 18.564 mW, 0.835, idle 0.070), with register skew 84.1 ps at SS, macro lead 96.8 and 51.1 ps, gated share 97.6%, 16 SLVT cells, and scan shift and four-state passing. The current commit therefore rebuilds release 1.2.

Not checked
-----------

No ``--record`` or ``--release`` run was made of run 14. The view-tag case of the review (three views, a commit at the second only) has no bench run. Whether the router's 960 violations in a new session are real faults or false markers was not settled.
