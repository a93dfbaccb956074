Run 35: the pin plan on release 1.7's RTL
=========================================

Release 1.7 placed its pins with the pin placer twice, once at the floorplan and again after a first pass of global placement, each time within region constraints for each interface. Any new layout therefore moved them, and release 1.7 moved 348 of the 448 signal pins against release 1.6. From release 1.8 on the pins come from the pin plan, ``flow/pin_plan.txt``, which ``scripts/pin_plan.tcl`` wrote once from run 34's final layout. The floorplan places every signal pin from the plan, and global placement places them again at the point where the pin placer ran, leaving a pin that is already in place as it is::

    pin plan flow/pin_plan.txt: 448 signal ports, 448 placed      (floorplan)
    pin plan flow/pin_plan.txt: 448 signal ports, 0 placed        (global placement)

Run 35 is this flow on release 1.7's RTL and settings at eight threads, built from run 34's synthesis and scan netlists, which it rebuilt with the same MD5 sums. It went on to the final layout, the timing views, the ECO rehearsal and the hand-off views, and was judged by comparing each database with run 34's (``scripts/compare_builds.sh``)::

    1_synth.v: same MD5 1b1b2dc1cc1615fd4e357b712140e05f
    3_floorplan.odb: FAIL, DEF differs in its pins alone, 350 pin lines
    4_pdn.odb: FAIL, DEF differs in its pins alone, 350 pin lines
    5_1_global_place.odb: other MD5, same DEF
    ...
    final.odb: other MD5, same DEF
    final.def: same MD5 460dae8b3085ac7d3844f2d0ebf69d95
    final.v: same MD5 348f3f136c6e2b5f626fa34858bf3c49
    final.spef: other MD5, differs only in its date
    final.gds: other MD5, no mask differs
    rebinner_slow.lib: other MD5, the same lines in another order (14 moved)
    handoff/rebinner.lef: same MD5 fb8c606fec97e427ed537e552a34b91d

The floorplan and grid databases differ in 350 of their 448 pins, because run 34 held the pin placer's first draft there, which its global placement replaced. The plan puts the final pins in from the start. Global placement ignores the pins in its first pass, and the timing-driven pass that follows sees the same pins as in run 34, so every later database has run 34's DEF. These databases have the same size as run 34's and differ in about 10,850 bytes. Run 34 created its pin records in the order in which the pin placer assigned the pins, while the plan creates them in port order, so ``out_tag[0]`` has pin record 398 in run 34 and 1 in run 35. The pin placer's region constraints were also stored with each port: ``set_io_pin_constraint`` alone changes 30 bytes of a database for two ports. The DEF holds neither, and the final DEF, the netlist, the abstract, the scan chain list and the hand-off SDC files have run 34's MD5 sums.

The timing views differ from run 34's only in the order of the two timing groups of ``cfg_rst_n`` and ``core_rst_n``, which relate to both clocks. The values are the same, and run 35's views have the MD5 sums of run 33's, so the order varies from run to run of the view writer and does not follow from the pins.

The ECO rehearsal on run 35's base gave run 34's final DEF and netlist as well.

Checks
------

The floorplan check holds every signal pin to its entry, by edge, layer and shape, on the floorplan, the stitched placement and the final layout. It passed on run 35 and failed on run 34's floorplan database, whose pins were the first draft, and on a plan with ``out_data[0]`` moved north by one M4 track (0.048 um)::

    plan: FAIL, out_data[0] is M4 at 238.812 63.312 238.896 63.336, its entry M4 at 238.812 63.360 238.896 63.384

The floorplan stage failed on a plan without ``out_valid`` and with an entry for a port that does not exist::

    Error: floorplan.tcl, 126 pin plan build/checks/pin_plan_wrong.txt: port out_valid has no entry; entry no_such_port names no port

``signoff run --record`` of both configurations at ``7c7b957``, release 1.8's build commit, on run 35's build gave SIGNOFF PASS on the base (28 passed) and on the ECO rehearsal (29 passed, frozen among them), and left ``runs/signoff.csv`` unchanged::

    figures: ... setup_slack_ns=0.009442 hold_slack_ns=0.009096 ...
    SIGNOFF PASS rebinner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rebinner-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The testbench changes of release 1.8 were run on run 35's build: the sign-off bench passed its 12 runs with every figure line unchanged, coverage and mutants gave release 1.7's figures (99.7% lines, 98.7% branches, 26 of 30 and 18 of 20), the gate simulation passed 24 of 24, and ``rtl_simulation_s`` was 33.7 s on a quiet machine. ``make bench-faults`` first counted every copy as caught, because the runner built the bench without the revision fields and every run failed at its start. It now builds with them and holds the RTL itself to every run of the same build, and it fails on a copy that changes nothing.

=====================================  =====================  =====================
Figure                                 Run 34                 Run 35
=====================================  =====================  =====================
Signal pins placed by                  the pin placer, twice  the pin plan
Pins moved against release 1.7         (release 1.7)          0 of 448
Databases from global placement on     MD5 of record          same DEF, same masks
Final DEF, netlist, abstract           MD5 of record          same MD5
Setup, hold (sign-off)                 +9.4, +9.1 ps          +9.4, +9.1 ps
=====================================  =====================  =====================
