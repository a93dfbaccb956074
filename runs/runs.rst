Runs
====

=====  ========  ==========================  ==========  ==========  ==========  ========  =====  ==========
Run    Commit    Stage reached               WNS (ps)    TNS (ps)    Hold        Overflow  DRC    Area (um2)
=====  ========  ==========================  ==========  ==========  ==========  ========  =====  ==========
1      e89227d   detailed placement          -335.2      -65,427     not run     not run   no     19,831
2      de49fff   detailed placement          -35.9       -589        not run     not run   no     19,426
3      de49fff   global route                +1.4        0           +2.9        0         no     19,743
4      f0b116d   global route                +0.5        0           +1.3        0         no     19,600
4      f0b116d   routed, sign-off            +21.8       0           -4.2        0         0      19,600
5      f0b116d   routed repair, stopped      not timed   not timed   not timed   0         862    not written
6      f0b116d   routed repair, stopped      +25.9       0           -4.2        0         890    not written
7      f0b116d   global route (trial 6)      -2.6        -3.5        +11.7       0         no     19,739
7      f0b116d   global route (trial 7)      -5.0        -6.4        +14.5       0         no     19,682
8      41b7ee0   global route                -0.5        -0.5        +14.2       0         no     19,682
8      41b7ee0   routed, sign-off            +8.1        0           +6.0        0         0      19,682
9      cc284e0   global route                +0.1        0           +14.9       0         no     19,690
9      cc284e0   routed, sign-off            +18.8       0           +4.3        0         0      19,690
10     257070c   global route (first tree)   -32.4       -196.9      +14.0       0         no     19,689
10     537886c   global route                -11.0       -11.0       +14.8       0         no     19,692
10     537886c   routed, flow extraction     -1.7        -1.7        +7.5        0         0      19,692
11     1cf3113   global route                +0.1        0           +15.0       0         no     19,669
11     1cf3113   routed, sign-off            +16.8       0           +3.2        0         0      19,669
12     7a4e6f3   routed repair, flow report  +18.5       0           +8.1        0         no     19,669
13     e903e5d   routed, sign-off            +16.6       0           +8.1        0         0      19,669
14     4915469   global route                -1.5        -1.5        +15.0       0         no     19,589
14     83624c0   routed, sign-off            +22.0       0           -16.8       0         0      19,589
15     2ba2166   routed, sign-off            +16.6       0           +8.1        0         0      19,669
16     6c853a8   global route (trial 5)      +4.7        0           +12.9       0         no     19,440
16     81c6cbf   global route (trial 7)      +19.1       0           +12.8       0         no     19,437
16     131138f   global route (trial 8)      +18.1       0           +12.9       0         no     19,441
17     6c853a8   global route                +1.4        0           +12.8       0         no     19,472
17     7e5c9c8   routed, sign-off            +5.9        0           +5.4        0         0      19,472
18     765ec6a   routed, sign-off            +18.1       0           +11.4       0         0      19,441
19     8481b03   global route                +14.3       0           +12.3       0         no     19,419
20     b27a684   routed repair (run 17)      +6.3        0           +11.9       not run   0      19,472
21     1e87078   tree, stopped (STA-2204)    not timed   not timed   not timed   not run   no     not written
21     b27a684   global route                +16.0       0           +12.7       0         no     19,499
22     b27a684   global route                +16.0       0           +12.7       0         no     19,499
22     b27a684   routed, sign-off            +15.0       0           +11.0       0         0      19,499
23     ccb20e4   ECO rehearsal (run 22)      +14.4       0           +10.1       not run   0      19,499
24     8f961d5   global route                +16.0       0           +12.7       0         no     19,499
24     8f961d5   routed, sign-off            +15.0       0           +11.0       0         0      19,499
25     8f961d5   ECO rehearsal, sign-off     +14.4       0           +10.1       not run   0      19,499
26     8f961d5   global route (trial)        +16.8       0           +12.3       0         no     19,499
26     8f961d5   routed repair (trial)       +18.0       0           +9.5        0         0      19,499
27     6d966e1   global route (trial)        +20.3       0           +12.9       0         no     19,498
27     6d966e1   routed repair (trial)       +21.1       0           +8.7        0         0      19,498
28     6234ad3   global route                +20.3       0           +12.9       0         no     19,498
28     6234ad3   routed, sign-off            +19.3       0           +8.7        0         0      19,498
29     451f2b8   revision 1 (run 28)         +22.1       0           +8.7        not run   0      19,498
30     8f056a9   routed, sign-off            +19.3       0           +8.7        0         0      19,498
30     ac87a77   revision 1, sign-off        +22.0       0           +8.7        not run   0      19,498
31     8f056a9   power on run 30's base      +19.3       0           +8.7        0         0      19,498
32     7931314   routed, sign-off            +19.3       0           +8.7        0         0      19,498
32     7931314   revision 1, sign-off        +22.0       0           +8.7        not run   0      19,498
33     0564946   global route                +20.4       0           +12.7       0         no     19,408
33     0564946   routed, sign-off            +9.4        0           +9.1        0         0      19,408
33     0564946   ECO rehearsal, sign-off     +9.4        0           +9.1        not run   0      19,408
34     a7710cd   routed, sign-off            +9.4        0           +9.1        0         0      19,408
34     a7710cd   ECO rehearsal, sign-off     +9.4        0           +9.1        not run   0      19,408
35     90a100b   routed, sign-off            +9.4        0           +9.1        0         0      19,408
35     90a100b   ECO rehearsal, sign-off     +9.4        0           +9.1        not run   0      19,408
36     7c7b957   routed, release runs        +9.4        0           +9.1        0         0      19,408
37     7c7b957   routed, sign-off            +9.4        0           +9.1        0         0      19,408
37     7c7b957   ECO rehearsal, sign-off     +9.4        0           +9.1        not run   0      19,408
38     346399c   routed, sign-off            +9.4        0           +9.1        0         0      19,408
38     346399c   ECO rehearsal, sign-off     +9.4        0           +9.1        not run   0      19,408
=====  ========  ==========================  ==========  ==========  ==========  ========  =====  ==========

Setup is at SS (0.63 V, 100 C) with 5% derates and 26 ps uncertainty, with ideal clocks up to placement and the built tree after it, on the flow's estimated parasitics. Hold is the worst of SS and FF. Area is the placed cells and macros. Records: ``run1_first_placement.rst``, ``run2_retimed_placement.rst``, ``run3_first_clock_tree.rst``, ``run4_frozen_rtl.rst``, ``run5_routed_repair.rst``, ``run6_routed_repair.rst``, ``run7_clock_tree_rework.rst``, ``run8_closing.rst``, ``run9_clock_leaves.rst``, ``run10_port_registers.rst``, ``run11_closing.rst``, ``run13_swap_repair.rst``, which also covers run 12, and ``run14_tag_count.rst``, which also covers run 15. The DRC column of run 4 counts sign-off's markers, and those of runs 5 and 6 the router's own when it was stopped. Run 6's slacks are those of run 4's extracted layout before its repair, and run 10's routed row is the flow's extraction of the filled layout, before the routed repair that stopped. Runs 12 and 13 start from run 11's filled layout and redo only the routed repair and the stages after it. Run 12 was stopped during sign-off, so its row is the flow's final report. Run 14 built the counted output tag from an empty build folder, and its hold figure is the shift-mode miss at FF (functional hold +4.5 ps). Run 15 starts from run 13's build and rebuilt the same layout from the commit that took the change back. Runs 16 to 18 build the planned clock tree: run 16's trials (``run16_planned_tree.rst``) run on release 1.2's global placement and their global-route slacks are on the wire values fitted to run 13's extraction, as are run 17's (``run17_planned_tree.rst``), which built release 1.3 from an empty build folder. Run 18 (``run18_delay_cells.rst``) routes run 16's trial 8 and runs the later stages at the merge after the release, and the same record covers run 19, leaves of 24 registers, stopped in detailed routing. Run 20 (``run20_router_session.rst``) redoes the routed repair on run 17's filled layout with a hold margin of 12 ps, so that it adds cells and routes them in the scratch router session, from the working tree after ``b27a684`` with its scripts not yet committed. Its slacks are the flow's extraction and its DRC column counts the scratch router's violations. Run 21 built ``1e87078``, which stopped at the tree stage (STA-2204), and its tree and global route were run again at ``b27a684``. Run 22 built ``b27a684`` from an empty build folder, and run 24, release 1.4 (``run24_release_1_4.rst``), built ``8f961d5`` from an empty build folder with the same figures. Runs 23 and 25 (``run25_eco_rehearsal.rst``) are the metal-only ECO rehearsal on the layouts of runs 22 and 24, and their slacks are the flow's extraction of the changed layout. Run 26 (``run26_skew_sizing.rst``) sizes the clock tree by computed delay on run 24's placement, with its tree and global route at three threads. Run 27 (``run27_leaf24.rst``) builds leaves of 24 registers with the flow of run 26 on the same placement. Run 28 (``run28_base_1_5.rst``) builds that flow from an empty build folder and gives run 27's layout, and run 29 (``run29_saturation_eco.rst``) makes metal revision 1 on it, whose slacks are sign-off's and whose DRC column counts the router's markers that the change added. Run 30 (``run30_release_1_5.rst``) is release 1.5, the base and revision 1 built from an empty build folder. Run 31 (``run31_full_load.rst``) measures power at other geometries on run 30's base, records it with the new power workload, and estimates a packed two-row mode, and its row repeats run 30's layout figures. Run 32 (``run32_release_1_6.rst``) is release 1.6, one uninterrupted ``make signoff`` of ``7931314`` from an empty build folder, which gave run 30's layouts byte for byte. Run 33 (``run33_all_layer_revision.rst``) builds all-layer revision 1, the saturation flags in the RTL, from an empty build folder on release 1.6's outline, makes the ECO rehearsal on it and records both with ``signoff run --record``. Its layout inputs are those of ``0564946`` and of the release commit. Run 34 (``run34_release_1_7.rst``) is release 1.7, one uninterrupted ``make signoff`` of ``a7710cd`` from an empty build folder, which gave run 33's layouts with the same databases. Run 35 (``run35_pin_plan.rst``) rebuilds release 1.7's RTL with the pins placed from the pin plan, from run 34's synthesis and scan netlists, and gives run 34's layout: the same final DEF, netlist and abstract, and no GDS mask differs. Its sign-off rows are the ``--record`` runs of release 1.8's build commit on its build. Runs 36 and 37 (``run36_release_1_8.rst``) are release 1.8, ``make signoff`` of ``7c7b957`` from an empty build folder, each with run 35's databases byte for byte. Run 36's own base sign-off was ended by the kernel's out-of-memory killer, so its rows are the ``--release`` runs on its build, and run 37 is the uninterrupted run. Run 38 (``run38_release_1_9.rst``) is release 1.9, ``make signoff`` of ``346399c``, which narrows the structure check's waivers, from an empty build folder, with run 37's final DEF, netlist and abstract. Run 13's survey of the tree and the hold buffers is ``run13_clock_survey.rst``, and its parasitic correlation ``run13_rc_correlation.rst``. A clock-tree stage was tried on the RTL between runs 1 and 2 and gave WNS -242 ps with 2,011 hold buffers; it has no database of the current RTL.
