Run 13: routed repair by threshold-flavor swaps
===============================================

Run 13 is ``make signoff THREADS=12`` of commit ``e903e5d`` in a build folder copied from run 11. Every stage up to fill has the same content stamp as in run 11 (same inputs and settings), so make kept run 11's databases up to ``9_fill.odb`` and redid the routed repair, the final stage, the GDS, the timing views and the hand-off. This is the result that a clean run of ``e903e5d`` gives, since placement has been bit-identical in runs 8, 10 and 11 at a fixed thread count. Sign-off gives SIGNOFF PASS, including the record, which compared the run with run 11's ``runs/signoff.csv``. ``signoff run --record -j 8`` on the same build then wrote ``runs/signoff.csv`` from run 13 and gave SIGNOFF PASS (28 passed, the record not compared).

Cause and fix
-------------

Every routed repair that needed new wires (runs 5, 6 and 10) read the routed database back into the detailed router, which then worked over the whole die and did not finish. The repair now mends timing and register skew first by swapping cells to another threshold flavor of the same footprint. The ASAP7 LVT, RVT and SLVT cells share every pin and obstruction shape and differ only in their implant layers, so a swap moves no cell and changes no wire, and the repaired layout is saved without routing. The stages from the repair on read the RVT and SLVT views, and the GDS merge takes their layouts. New cells and routing are left for misses that swaps cannot mend (below 1 ps of hold or 0 ps of setup), which run 13 did not have. The rules and margins are in the specification (Routed repair).

Two passes run on the extracted filled layout. The first balances the register tree of ``core_clk`` at SS. Run 11's latest registers were behind the lane 0 tap 4 product gate (396.6 ps) and its earliest were fill port registers (301.9 ps). The buffers between each register outside an 80 ps window and its clock gate took SLVT when late and RVT when early, leaf first, under guards on the window, the clock slew and both checks. The second pass raises hold slack to 8 ps and setup slack to the flow's margin by swapping data-path cells.

.. code-block:: text

   eco: before slow max worst slack 18.5 tns 0.0
   eco: before slow min worst slack 4.1 tns 0.0
   eco: before fast max worst slack 216.5 tns 0.0
   eco: before fast min worst slack 8.1 tns 0.0
   eco: core_clk register skew at SS 94.7 ps (301.9 to 396.6), target 80.0
   eco: 49 clock cells swapped, register skew at SS 84.1 ps (304.6 to 388.7) (137 s)
   eco: swap hold8280 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, min slack at g_lane[1].u_lane.weight_carry_9[7]$_DFF_P_/SI 4.0 to 10.4, max slack through it 411.7
   eco: swap wire4382 BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, min slack at g_lane[0].u_lane.g_tap[0].sum_9[2]$_DFF_P_/SI 7.2 to 19.6, max slack through it 401.6
   eco: 51 cells swapped, 0 swaps refused by their guard (140 s)
   eco: after swaps slow max worst slack 18.6 tns 0.0
   eco: after swaps slow min worst slack 10.4 tns 0.0
   eco: after swaps fast max worst slack 216.5 tns 0.0
   eco: after swaps fast min worst slack 8.1 tns 0.0
   eco: no misses left for new cells, the wires are unchanged and are saved without routing (142 s)

Of the 49 clock cells, 16 took SLVT (the leaves and gate buffers of the late lane and stage gates) and 33 took RVT (the fill port leaves and two shared ungated buffers). The stage took 143 s, most of it reading the layout and its parasitics. The fast-corner hold slack (8.1 ps) was above the 8 ps margin before the repair and stays as it was.

Figures
-------

=====================================  ======================  ======================
Figure                                 Run 11                  Run 13
=====================================  ======================  ======================
Setup at SS (sign-off)                 +16.8 ps                +16.6 ps
Hold at SS and FF, functional          +3.2 and +8.1 ps        +9.7 and +8.1 ps
Hold in shift at SS and FF             +3.2 and +8.1 ps        +9.7 and +8.1 ps
Port skew, core clock, SS, TT, FF      40.3, 29.4, 24.4 ps     38.2, 29.5, 24.5 ps
Clock slew at TT                       47.8 ps                 47.8 ps
Register skew at SS (own script)       94.7 ps                 84.1 ps
IR drop, VDD and VSS                   1.20% and 1.34%         1.20% and 1.34%
Power (sign-off, workload run)         79.41 mW                79.42 mW
Routed repair                          no change, 97 s         51 swaps, no wire changed, 143 s
DRC, LVS, routing                      0, pass, 0              0, pass, 0
=====================================  ======================  ======================

.. code-block:: text

   PASS  slack        42 of 42 items passed, 331 s
   PASS  clocks       16 of 16 items passed, 864 s
   PASS  routing      6 of 6 items passed, 985 s
   PASS  drc          3 of 3 items passed, 1109 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rebinner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup/func/SS 0.016576 ns (at least 0), cfill_addr[6] to u_conjugate_fill.ready_flop$_SDFF_PN0_/D
   hold/func/SS 0.009706 ns (at least 0), scan_in[8] to g_lane[1].u_lane.weight_carry_9[7]$_DFF_P_/SI
   hold/func/FF 0.008095 ns (at least 0), g_lane[1].u_lane.tree_carry_10[3]$_DFF_P_/QN to g_lane[1].u_lane.valid_9$_SDFFE_PN0N_/SI
   port_skew/func/SS/core_clk 0.038154 ns (at most 0.0434), g_lane[1].u_lane.u_reciprocal.inner_rows[193]$_DFF_P_/CLK at 0.2846, mean 0.3227; 0 of 367 port registers over

Own scripts
-----------

.. code-block:: text

   utilization: 51.31% of 234.6 x 157.7 um (50 to 54), 53.18% with repair buffers
   M7 tracks: 3733, with shapes 111 (3.0%, at most 66.7%), reserved 1245 (33.4%)
   gated_share: build/rebinner/final.odb: 5496 of 5629 flip-flops are clocked through an ICG (97.6%), target at least 90%
   vt_mix: build/rebinner/final.odb: 16 of 65090 standard cells are SLVT (0.0%), target at most 25%
   vt_mix:   LVT 65039, SLVT 16, RVT 35
   full     test=workload,seed=1   16814.412-27480.396   12288  12288   8192 build/rebinner/power/full.saif      22.233  1.000
   partial  test=partial,seed=2    86111.192-96777.176   12288  12288   8168 build/rebinner/power/partial.saif      18.564  0.835  at most 0.65, FAIL
   idle     test=idle,seed=10      2195.556-12861.540    12288      0      0 build/rebinner/power/idle.saif       1.561  0.070  at most 0.15, pass
   core_clk SS registers: 5211 sinks, insertion 304.6 to 388.7 ps (mean 346.1), skew 84.1 ps (limit 86.8): pass, worst clock slew 59.5 ps
   core_clk SS macros: 8 sinks, insertion 247.7 to 250.7 ps, lead 96.8 ps (at most 110): pass
   core_clk FF registers: 5211 sinks, insertion 173.6 to 228.1 ps (mean 200.0), skew 54.4 ps (limit 86.8): pass, worst clock slew 43.6 ps
   core_clk FF macros: 8 sinks, insertion 147.0 to 150.5 ps, lead 51.1 ps (at least 44): pass
   core_clk TT registers: 5211 sinks, insertion 221.0 to 283.1 ps (mean 252.8), skew 62.1 ps (limit 86.8): pass, worst clock slew 47.8 ps
     SCAN PASS: 16 chains of 351 to 352 flops, 5625 in all
   FOURSTATE PASS

Every own script passes but the power ratio, whose partial-load figure (0.835) is that of run 11, since the swaps moved full load by 0.005 mW. The register skew at SS, missed in runs 8 to 11, now passes with 2.7 ps to spare, and the macro lead stays within its bounds. Every damaged-input run failed as it must: the netlist checks, the final-layout scripts, the abstract check and the power breakdown.

The clock-tree script read the FF views with a pattern that also took a newer copy of the RVT ``SIMPLE`` library, which OpenSTA reports as a library that already exists. The pattern now takes only the library dates that the flow reads. Run 13 uses no RVT cell of that library (its RVT cells are 33 ``BUFx4``, one ``BUFx12`` and one ``BUFx2``), so its figures do not depend on it: the corrected script (commit ``a5d54f3``) gives the same figures on run 13's layout.

Probes
------

The repair was first tried on run 11's filled layout in probe folders (``make stage-eco BUILD=DIR`` with ``9_fill.odb`` and ``9_fill.spef`` in DIR, 4 threads). With the slack pass alone (commit ``7a4e6f3``), two RVT swaps raised hold at SS from 4.1 to 10.5 ps in 102 s. With the setup margin raised to 25 ps for the probe (``SETUP_MARGIN_PS=25``), three SLVT swaps on the path from ``cfill_addr[6]`` raised setup at SS from 18.5 to 25.2 ps, with hold through each cell above 93 ps, which shows the setup side of the pass that run 13 did not need.

The first trial of the skew pass also swapped clock gates, and read register arrivals without letting the timer update them after each swap. It swapped 93 cells on stale arrivals, left the skew where it was and left setup at -875 ps, and was stopped. The pass now updates the timer before it reads an arrival, checks both slacks after each swap and leaves clock gates alone. Which swap caused the setup loss was not traced.

Run 12 (commit ``7a4e6f3``, the slack pass alone) redid the same stages on a copy of run 11's build. Its repair made the two hold swaps above and its flow report read +18.5 ps of setup and +8.1 ps of hold. It was stopped during sign-off when the skew pass was added, so it has no sign-off result.

The probes of run 11 on the router's view of a routed layout were repeated and read again. ``flow/eco_probe.tcl`` with ``PROBE_ITERATIONS=1`` (6 threads) took up the same net and ran the detailed router in a new session: its first iteration took 44.5 minutes at 6 threads and again reported 960 spacing violations (571 on M1, 387 on M2, 2 on M3), the same count as at 12 threads, so the markers do not depend on the thread count. The 557 markers that the router's bare rule check reported on ``8_route.odb`` in run 11's probe are not evidence of real faults. Sign-off's routing check runs the same checker at two tile sizes and keeps only the markers that both report, since a bare check also reports false markers at its tiles' edges, and it finds none on the final layouts of runs 11 and 13, which carry the same wires. The probe was stopped in its second iteration, and whether the 960 violations of the new router session are of the same kind was not settled.

What remains open
-----------------

New cells with routing were not needed in run 13, so that part of the repair is still unexercised on a routed layout of this block, and its routing cost is as the probe above shows.

Record and release
------------------

``signoff run signoff/rebinner.toml --release -j 8`` on run 13's build from commit ``d1e2d8a``, which holds the record, gave SIGNOFF PASS (29 passed, record 19 of 19). The release is tagged ``v1.2`` at ``d1e2d8a``. CI (``.ci/run`` with an empty home folder) passed on a clean clone of ``d1e2d8a`` in 21 minutes, beside the release run.
