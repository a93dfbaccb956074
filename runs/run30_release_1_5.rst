Run 30: release 1.5
===================

Run 30 is ``make signoff THREADS=8`` in a clean clone of ``8f056a9`` with an empty build folder. It builds the base from synthesis to its timing views, makes metal revision 1 on the base's final layout, writes the revision's hand-off views, signs off the base with ``signoff/rebinner.toml`` and runs the own scripts on it, and then does the same for revision 1 with ``signoff/rebinner-eco.toml``, including the frozen and mask checks on two faulty copies.

The base
--------

The base is run 28's layout byte for byte: its routed database and final netlist have the same MD5 sums. The routed repair measured the register skew on the filled layout and swapped one cell::

    eco: core_clk register skew at SS 37.5 ps (309.4 to 346.9), target 80.0
    eco: macro branch root to SLVT (1 cells), lead at SS 97.0 ps

``make signoff``'s run of ``signoff/rebinner.toml`` gave SIGNOFF PASS with 29 checks passed, the record among them (frozen, antenna, rebuilt, levels and faults do not apply): setup +19.3 ps at SS, hold +21.9 ps at SS and +8.7 ps at FF, shift setup +1.95 ns, clock slew 44.2 ps at TT, port skew 18.0 ps, IR drop 1.71% on ``VDD`` and 1.40% on ``VSS``, and 77.45 mW in all. The hand-off of revision 1 compared 896 port slacks of each functional corner within 0.0001 ps, and in shift 439 ports with a timed setup path and 437 with a timed hold path at each corner, all equal.

The base's own scripts passed except the partial-load ratio (16.908 of 20.128 mW, 0.840 against at most 0.65): floorplan and scan targets, M7 tracks, gated share 97.6%, Vt mix (one SLVT cell), spare reach (22.9 um), clock tree (skew 37.5 ps at SS, macro lead 97.0 ps at SS and 52.4 ps at FF), clock tree buffer power 3.382 mW, scan shift, the four-state simulation of the final netlist, the hand-off checks, and every damaged-input case, the spent spare group among them.

Metal revision 1
----------------

The ECO stage at ``8f056a9`` took 44 spare cells and routed 77 nets again, with the layout of run 29's second try, byte for byte. Its sign-off (the ``--record`` run, started beside ``make signoff`` as soon as the layout existed) passed 28 checks and failed one::

    fail slew/func/SS: 2 pins over; worst spare_03_oai21_1/B 0.6338 ns (at most 0.32), spare_05_oai21_0/B 0.6184 ns (at most 0.32)

Run 29 had moved the core's snapshot copies 44 um down to the core's snapshot of the fill errors, with their data gates. The data gate reads the net from the lane's clamp test, which a spare ``BUFx2`` drives about 200 um from the east side, so that net now ran on past the flags to the copies, and its slew at the far gates was twice the limit. Run 29 had checked only the clocks and the slack of that layout, not the electrical limits. ``ac87a77`` keeps the data gates by the flags, so that the long net ends there and only the gate's own output runs to the copy. It changes nothing else. It was pulled into the clone while ``make signoff`` still ran the base's own scripts, and make made revision 1 again on the same base (``make eco-layout``, then ``make handoff``). The later steps of ``make signoff`` read the new layout.

The second ECO took 44 spare cells of eight groups, routed 78 nets again in 531 s with 0 new markers (115 before and after) and a peak of 17.8 GB, and gave setup +22.4 ps at SS and hold +8.7 ps at FF on the flow's extraction. The masks M1 to M6 and V1 to V5 differ from the base's, and none below M1.

``signoff run signoff/rebinner-eco.toml --record`` on the second layout gave SIGNOFF PASS with 29 checks passed (antenna, rebuilt, levels and faults do not apply): setup +22.0 ps at SS, hold +8.7 ps at FF, clock slew 44.2 ps, port skew 15.6 ps, IR drop 1.71%, crossings with the revision's qualified entry (2 crossings), equivalence against the netlist synthesized from the patched RTL, the patched bench's 16 runs on RTL and its gate simulation on both netlists, coverage 99.7% of lines and 98.7% of branches, and 27 of 30 and 18 of 20 mutants caught. The frozen check gave::

    base_layers  0 changes
    pins         0 changes
    outline      0 changes
    cells_added 1, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 78

The cell added and the cell removed are the revision's high and low tie, whose outputs trade places. The mask comparison with the base's GDS passed: M1 to M6 and V1 to V5 differ, and no layer below M1.

The own scripts on revision 1 counted the used spares: gated share 97.6% (5,500 of 5,635 flops, the six flag flops counted, four of them gated), Vt mix one SLVT cell with the 651 spares all LVT (44 in use, 576 left and 31 ties), spare reach 22.9 um from groups that have cells left, M7 tracks 109 of 3,733 with shapes, ``core_clk`` register skew 33.3 ps at SS and ``cfg_clk`` 25.5 ps on the final layout, and power 20.136 mW at full load, 16.915 mW at partial load (0.840) and 1.330 mW idle, of which the 44 used spares take 0.0034 mW. The scan flush and the four-state simulation passed on revision 1's netlist (``ID`` ``52420012``, ``SATURATION`` ``00000000`` after reset), and the four-state check failed on the copy with an unclocked flag source, as it must. ``eco-scripts`` reports a failure only for the partial-load ratio.

The faulty copies failed to run at ``ac87a77``: the frozen check of a copy is given its layout folder as ``build``, and the configuration took the patched design file from the same folder::

    error run: design: there is no file build/rebinner-eco-moved/source/design.json

``22f2e52`` names the patched copy by a variable of its own. ``make eco-faults`` at that commit in the same clone gave the failures that it must::

    fail base_layers: 2 changes: spare_05_inv_3 (INVx1_ASAP7_75t_L gone from 45.09 71.55 MX), spare_05_inv_3 (INVx1_ASAP7_75t_L new at 45.144 71.55 MX)
    fail base_layers: 2 changes: FILLER_154_3912 (DECAPx10_ASAP7_75t_L gone from 213.408 43.74 R0), eco_saturation_new_buffer (BUFx2_ASAP7_75t_L new at 213.408 43.74 R0)
    mask_diff: GATE (7/0) differs, 1 shapes, 0.0052 um2: FAIL, below M1

Verdicts
--------

=====================================  ==========================================================
Run                                    Verdict
=====================================  ==========================================================
``make signoff``, base                 SIGNOFF PASS, 29 passed, the record among them
``--record``, base                     SIGNOFF PASS, 28 passed
``--release`` at ``c9712f8``, base     SIGNOFF PASS, 29 passed
``--record``, revision 1 at 8f056a9    SIGNOFF FAIL, 28 passed, electrical failed (above)
``--record``, revision 1               SIGNOFF PASS, 29 passed
``make signoff``, revision 1           killed by the out-of-memory handler after 341 s
``--release`` at ``c9712f8``, rev. 1   SIGNOFF PASS, 30 passed, the record among them
=====================================  ==========================================================

The plain run of revision 1 inside ``make signoff`` ran while the ``--release`` runs of both configurations shared the machine (47 GB), and the kernel killed it at 6 GB after 13 checks had passed. It was not repeated, because the ``--release`` run of the same configuration on the same build checks everything that it does and the record as well. Three sign-off runs side by side were too many for the machine.

The ``--record`` runs changed ``runs/signoff.csv`` for both configurations: the base's setup slack from 15.0 to 19.3 ps and its power from 77.67 to 77.45 mW (release 1.4's figures), and revision 1's rows, which had been the rehearsal's of release 1.4.
