Run 11: closing run with the port budgets read after parasitics
===============================================================

Run 11 is ``make signoff THREADS=12`` on a fresh clone of commit ``1cf3113`` with ``build/`` linked to an empty cache folder, on a replaced machine, so every stage was rebuilt from committed files. It is the first routed run with commit ``39ab92f``, in which every stage from the clock tree on reads the port budgets once its parasitics are in. The pending setup row of run 10 was removed (``bbc27e0``) after the flow's final report and before sign-off started, and the clone was brought to that commit, which changes only the pending list.

Sign-off passes every check but the record, which compares the figures with those of run 8:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 411 s
   PASS  clocks       16 of 16 items passed, 938 s
   PASS  ir           2 of 2 items passed, 1205 s
   PASS  routing      6 of 6 items passed, 1275 s
   PASS  drc          3 of 3 items passed, 1381 s
   FAIL  record       16 of 19 items passed, 0 s
           fail excepted_endpoints: 1270, recorded as 1128 (within 0.02)
           fail exceptions: 13, recorded as 12 (within 0.02)
           fail hold_slack_ns: 0.003163, recorded as -0.12986 (within 0.0174)
   SIGNOFF FAIL rebinner (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   setup/func/SS pass 0.016811 ns (at least 0), cfill_addr[6] to u_conjugate_fill.ready_flop$_SDFF_PN0_/D
   hold/func/SS pass 0.003163 ns (at least 0), scan_in[8] to g_lane[1].u_lane.weight_carry_9[7]$_DFF_P_/SI
   hold/func/FF pass 0.008095 ns (at least 0), g_lane[1].u_lane.tree_carry_10[3]$_DFF_P_/QN to g_lane[1].u_lane.valid_9$_SDFFE_PN0N_/SI
   port_skew/func/SS/core_clk pass 0.04033 ns (at most 0.0434), u_conjugate_fill.beat_data[74]$_DFF_P_/CLK at 0.2822, mean 0.3226; 0 of 367 port registers over
   slew/func/TT pass 47.83 ps (at most 60), u_weight_unit.g_tap[0].total_carry_7[2]$_DFF_P_/CLK; 0 of 5630 pins over

The three record items differ from run 8 because run 8 was signed off under the release 1.0 shift constraints, which left 118 shift-mode hold endpoints timed, and because the corrected shift exception adds one entry. The record is written again from this build (below).

Flow
----

Synthesis and placement gave the same databases as runs 8 and 10 (``5_place.odb`` has the same MD5 sum). The tree moved the same 21 port registers as in run 10, and its hold repair added 3,846 buffers. Global route ended at +0.1 ps of setup and +15.0 ps of hold on its estimate, with no overflow, and added 185 hold buffers, against 545 on run 10's tree with the budgets read before parasitics. Detailed routing ended with no violation in its fourth iteration (9,661, 913, 425, 0) after 72 minutes on 12 threads, on a machine slower than that of run 10. On the extracted layout every corner met its checks, so the routed repair saved the layout unchanged:

.. code-block:: text

   eco: before slow max worst slack 18.5 tns 0.0
   eco: before slow min worst slack 4.1 tns 0.0
   eco: before fast max worst slack 216.5 tns 0.0
   eco: before fast min worst slack 8.1 tns 0.0
   eco: 0 cells added or resized, 0 removed (94 s)
   eco: no misses, the layout is unchanged and is saved without routing (97 s)

The flow's extraction read +18.5 ps of setup at SS and sign-off +16.8 ps, on the same reference register (``u_weight_unit.g_tap[3].argument_5[0]``). In run 10 the two had differed by 19.6 ps, because the flow picked its reference before parasitics.

==========  =====  =====  =====  ==========  ==========  ==========  ====  ===  =====  ===  =====  =====
Stage       synth  pdn    place  clock tree  global rt.  detail rt.  fill  eco  final  gds  views  sum
==========  =====  =====  =====  ==========  ==========  ==========  ====  ===  =====  ===  =====  =====
Time (s)    149    75     803    726         284         4,303       40    98   114    19   182    6,793
==========  =====  =====  =====  ==========  ==========  ==========  ====  ===  =====  ===  =====  =====

Figures
-------

===================================  ======================  ======================  ======================
Figure                               Run 8 (release 1.0)     Run 10                  Run 11
===================================  ======================  ======================  ======================
Setup at SS (sign-off)               +8.1 ps                 -21.3 ps, 2 endpoints   +16.8 ps
Hold at SS and FF, functional        +19.7 and +6.0 ps       +22.4 and +7.5 ps       +3.2 and +8.1 ps
Hold in shift                        -129.9 ps (release)     +7.5 ps at FF           +3.2 ps at SS
Clock slew at TT                     104.9 ps, 18 pins       48.9 ps                 47.8 ps
Port skew, core clock, SS            49.8 ps                 41.7 ps                 40.3 ps
Port skew, core clock, TT and FF     below 43.4 ps           29.5 and 24.6 ps        29.4 and 24.4 ps
Hold buffers, tree and global route  4,342                   not recorded            4,031
IR drop, VDD and VSS                 1.24%                   1.36%                   1.20% and 1.34%
Power (sign-off, workload run)       79.2 mW                 not recorded            79.41 mW
DRC, LVS, routing                    0, pass, 0              0, pass, 0              0, pass, 0
===================================  ======================  ======================  ======================

The worst hold endpoint at SS is a scan input (``scan_in[8]``) at +3.2 ps, which the tree's and global route's 15 ps margin left to the extraction gap. It is met, with less margin than run 10 had.

Own scripts
-----------

.. code-block:: text

   utilization: 52.00% of 234.6 x 157.7 um (51 to 53), 52.00% with repair buffers
   utilization: 51.31% of 234.6 x 157.7 um (50 to 54), 53.18% with repair buffers
   M7 tracks: 3733, with shapes 111 (3.0%, at most 66.7%), reserved 1245 (33.4%)
   gated_share: build/rebinner/final.odb: 5496 of 5629 flip-flops are clocked through an ICG (97.6%), target at least 90%
   vt_mix: build/rebinner/final.odb: 0 of 65090 standard cells are SLVT (0.0%), target at most 25%
   full     test=workload,seed=1   16814.412-27480.396   12288  12288   8192 build/rebinner/power/full.saif      22.228  1.000
   partial  test=partial,seed=2    86111.192-96777.176   12288  12288   8168 build/rebinner/power/partial.saif      18.562  0.835  at most 0.65, FAIL
   idle     test=idle,seed=10      2195.556-12861.540    12288      0      0 build/rebinner/power/idle.saif       1.562  0.070  at most 0.15, pass
   core_clk SS registers: 5211 sinks, insertion 301.9 to 396.6 ps (mean 346.0), skew 94.7 ps (limit 86.8): FAIL, worst clock slew 59.5 ps
   core_clk SS macros: 8 sinks, insertion 247.7 to 250.7 ps, lead 96.6 ps (at most 110): pass
   core_clk FF registers: 5211 sinks, insertion 173.6 to 228.1 ps (mean 199.9), skew 54.4 ps (limit 86.8): pass, worst clock slew 43.6 ps
   core_clk FF macros: 8 sinks, insertion 147.0 to 150.5 ps, lead 51.0 ps (at least 44): pass
   core_clk TT registers: 5211 sinks, insertion 221.0 to 288.4 ps (mean 252.7), skew 67.4 ps (limit 86.8): pass, worst clock slew 47.8 ps
     SCAN PASS: 16 chains of 351 to 352 flops, 5625 in all
   FOURSTATE PASS

``make signoff`` ends with two failed script targets, the power ratio (partial load missed) and the clock tree (register skew at SS missed), both open items of ``signoff/pending``. The FF lead bound is 43.5 ps, printed rounded. Every damaged-input run failed as it must: the netlist checks, the final-layout scripts, the abstract check and the power breakdown. The partial-load ratio (0.835) and the register skew at SS (94.7 ps) are those of runs 8 and 10 within a few tenths, since the tree and the logic are the same. The power breakdown has the clock network at 55.4% of full load and 53.1% of partial load.

Routed repair
-------------

The routed repair had nothing to mend, so the run itself does not show its routing, which stays open as in runs 5, 6 and 10: every repair that needed new wires made the detailed router work over the whole die and none finished. A probe on run 11's filled layout finds why. ``flow/eco_probe.tcl`` (``make stage-eco_probe BUILD=DIR`` with ``9_fill.odb`` in DIR, 12 threads) removes the fillers, takes up the wire of one two-pin net (``net4218``, the buffered ``scan_in[15]``), and runs the detailed router in a new session, as the repair stage does. It was stopped after two iterations and saved nothing.

.. code-block:: text

   probe: net net4218, 2 pins
   [INFO DRT-0157] Number of guides:     497978
   [INFO DRT-0184] Done with 240100 vertical wires in 9 frboxes and 163003 horizontal wires in 6 frboxes.
   [INFO DRT-0199]   Number of violations = 960.
   Viol/Layer          M1     M2     M3
   Metal Spacing      571    387      2
   [INFO DRT-0267] cpu time = 04:15:39, elapsed time = 00:23:32, memory = 21488.19 (MB), peak = 24163.75 (MB)
   Total wire length = 311315 um.
   [INFO DRT-0199]   Number of violations = 960.

The router kept every other wire (the wire length equals sign-off's 311,315 um), and its first iteration still took 23.5 minutes and 24 GB over the whole die, against 3 minutes of pin access before it. It then reported 960 spacing violations on M1 and M2 that the routing session had ended without, and the second iteration, which may take up only unrouted nets, left them as they were. Its later iterations take up the nets around each marker, which is the die-wide rerouting and the DRT-1231 stops of runs 5, 6 and 10. So the cost and the violations come from reading a routed database back into the router, not from the repair cells. A second probe, ``flow/drc_probe.tcl``, reads ``8_route.odb`` as the routing session saved it, after it had ended with no violation, and runs the router's own rule check on it (231 s). It reports 557 markers: 370 end-of-line keep-out, 103 metal spacing, 40 corner spacing, 26 end-of-line spacing and 18 minimum width, on M2 (372), M3 (162) and M4 (23). The router thus does not read its own routing back as clean, which is the state from which every new-session repair starts. Whether these markers are real was not settled: sign-off's deck passes the layout, but it ran on 82 of the die's 408 windows. Two ways remain, and neither was tried. The repair can run inside the routing session, where the router updates its own view, or it can avoid routing by swapping cells between threshold-voltage flavours of the same footprint, which needs the RVT and SLVT views in the flow from the repair stage on.

Record and release
------------------

``signoff run signoff/rebinner.toml --record -j 8`` on run 11's build wrote ``runs/signoff.csv`` (commit ``2423a66``), and ``signoff run signoff/rebinner.toml --release -j 8`` on the same build from that commit compared the figures with it:

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rebinner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rebinner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release is tagged ``v1.1`` at ``2423a66``. The block is still not signed off, since the power ratio and the clock-tree scripts miss their targets. CI (``.ci/run`` with an empty home folder) passed on a clean clone of ``2423a66`` in 29 minutes, while the release run shared the machine.
