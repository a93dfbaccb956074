Run 29: metal revision 1 on run 28's layout
===========================================

Run 29 develops ``eco/saturation.tcl`` on a copy of run 28's final layout (``make eco-layout`` with the base build given to make). It took four tries to route and two layouts to sign off.

Routing
-------

The first try stopped in the script's own hold repair, which reconnected a spare flop that the script had already marked as not to be touched (ODB-0370). The mark is now lifted around every reconnection, and the used flops keep the spares' rule of no mark.

The second try was killed by the kernel's out-of-memory handler at 25 GB, while base sign-off ran beside it. The scratch router had finished with 0 violations. The rule check that compares markers before and after the change ran over one box around all 79 windows, about 210 by 83 um, since the long nets from the lanes on the east side to the core's flags on the west join them. Windows are now merged only where the box around two is no larger than the two apart, which gave four boxes and a peak of 17.1 GB in the main session.

The third try ended with ``the scratch session returned no wiring for g_lane\[0\].u_lane.u_lane_gate_17.enable``. The database keeps the escaped brackets of a flattened hierarchical name, which the DEF reader unescaped. A DEF name that the database holds as written is now taken as it is.

The fourth try routed with 0 violations, but the check found four new markers on M5 on ``net4085``, the output of ``reg_addr[6]``'s input buffer at the south edge, and a window wider by 6 and by 12 um gave the same route::

    reroute: new marker Lef58EolKeepOut net:net4085 {(69.7920, 2.4110) - (69.8160, 2.4370) on Layer M5}
    reroute: markers on the routed nets alone, window margin widened to 12.0 um

The select of word 10 had been built by the register side's flops, 20 um from the input buffers, so every address bit's net was routed again past the port pins. The select is now built in the groups nearest to the input buffers, so that only its two outputs run to the read register, and no net that reaches a port is tapped, since a new load there would change the block's pin capacitance. This routed with no new marker, and a marker on the routed nets alone now gets another attempt in a wider window.

Sign-off
--------

``signoff run signoff/rebinner-eco.toml`` with the base build given as ``base`` on the first routed layout passed 27 checks, among them ``frozen`` (0 changes of base layers, pins and outline), ``equiv`` against the patched RTL's netlist, ``rtl``, ``crossings`` (8 items, the new qualified entry among them), ``bench`` (16 of 16 runs) and ``gatesim`` (24 of 24). It failed three::

    fail slew/func/TT: 62.32 ps (at most 60), spare_09_dffhqn_1/CLK; 1 of 5637 pins over
    fail cells_added: 1 (at most 0)
    fail excepted_endpoints: 1284, recorded as 1270 (within 0.02)

The core's snapshot copies had been placed by the flags, whose fill error flags stand 44 um from the core's snapshot of the fill errors, so the snapshot gate's leaf reached up to them. The copies and their data gates now take the groups by the snapshot flops, and on the second layout sign-off's clock check passed with a clock slew of 44.2 ps at TT, as on the base. The frozen check counts the revision's high tie, whose output the base leaves open, as a cell added and the low tie as one removed, while base layers show 0 changes. The goal is set to that count. The record failed because the committed record was the rehearsal's of release 1.4, and is written again at the release.

Second layout
-------------

============================================  ================  ================
Figure                                        Run 28 (base)     Run 29
============================================  ================  ================
Spare cells used, left                        0, 620            44, 576 (7 groups)
Cells added, moved, resized (placement)       --                0, 0, 0
Nets rerouted                                 --                77
Flow setup at SS, hold at FF                  +19.3, +8.7 ps    +22.1, +8.7 ps
Register skew ``core_clk``, final, SS         37.5 ps           34.0 ps
Register skew ``cfg_clk``, final, SS          21.2 ps           25.8 ps
Clock slew at TT (sign-off)                   44.2 ps           44.2 ps
============================================  ================  ================

The six flops load three leaves. The ungated ``core_clk`` leaf of the fill error flags (``clock_leaf_289_net``) goes from 10 to 12 loads and from 6.44 to 7.29 fF at SS, the leaf of the core's snapshot gate (``clock_leaf_118_net``) from 18 to 20 loads and from 9.64 to 10.68 fF, and the register side's snapshot leaf (``clock_leaf_304_net``) from 18 to 20 loads and from 8.61 to 12.75 fF, since its two copies stand 20 um from the leaf's other flops. The ``cfg_clk`` register skew rises by 4.6 ps. The ``core_clk`` skew falls by 3.5 ps, because the earliest registers were those of the fill error flags' leaf, which the new loads make later.

Hold at the two core snapshot copies missed by 8.4 ps before routing, when the new nets have no wire, and two spare buffers on each gave +10.5 ps. After routing and extraction the two ends hold by 44.3 and 64.7 ps. The masks that differ from the base are M1 to M6 and V1 to V5, and none below M1.
