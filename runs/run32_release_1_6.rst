Run 32: release 1.6
===================

Run 32 is ``make signoff THREADS=8`` in a clean clone of ``7931314`` with an empty build folder, in one uninterrupted run of that commit. It builds the base from synthesis to its timing views, makes metal revision 1 on it, writes the revision's hand-off views, signs off the base and runs the own scripts on it, and then does the same for revision 1, including the frozen and mask checks on the two faulty copies. Nothing else ran on the machine until the two plain sign-off runs had ended. The run took 2 h 16 min: 50 minutes to the base's timing views (14 of them in detailed routing), 7.4 minutes for revision 1's layout, and the rest in the sign-off runs and scripts.

Release 1.6 changes no design file. Its RTL, flow and ECO script are release 1.5's, and the change is in what is measured: full load is now the highest measured power with the four-row kernel (run 31), the bench has ``test=load_point`` and checks view cycles at the two-row kernel and across a change of kernel, the breakdown gives power by role, and the hand-off carries the shift-mode Liberty script. The routed databases of the base and of revision 1 have the same MD5 sums as those of run 30.

=============================================  ====================  ====================
Figure                                         Run 30 (release 1.5)  Run 32 (release 1.6)
=============================================  ====================  ====================
Sign-off setup, hold SS, hold FF, base         +19.3, +21.9, +8.7    +19.3, +21.9, +8.7
                                               ps                    ps
Sign-off setup, hold FF, revision 1            +22.0, +8.7 ps        +22.0, +8.7 ps
Register skew at SS before the routed repair   37.5 ps               37.5 ps
Sign-off power, IR drop ``VDD``, ``VSS``       77.45 mW, 1.71%,      79.52 mW, 1.85%,
                                               1.40%                 1.46%
Full load, base and revision 1                 20.128, 20.136 mW     21.567, 21.574 mW
                                               (``PITCH`` 820)       (``PITCH`` 1124)
Partial load, base and revision 1              16.908, 16.915 mW     16.908, 16.915 mW
Partial-load ratio, idle ratio                 0.840, 0.066          0.784, 0.061 (base);
                                                                     0.784, 0.062 (rev. 1)
Clock tree buffer power, full load             3.382 mW              3.312 mW
Hold buffers                                   1,166                 1,166
Bench view cycles, two-row and change of       not measured          46,080 and 46,080,
kernel, and two-row latency                                          18 cycles
=============================================  ====================  ====================

``make signoff``'s run of ``signoff/rebinner.toml`` gave SIGNOFF PASS with 29 checks passed, the record among them (frozen, antenna, rebuilt, levels and faults do not apply), against the record that run 31 wrote with the new power workload. Its run of ``signoff/rebinner-eco.toml`` gave SIGNOFF PASS with 30 checks passed, frozen and the record among them (antenna, rebuilt, levels and faults do not apply). The frozen check gave 0 changes of the base's layers, pins and outline, 1 cell added and 1 removed (the revision's tie pair) and 78 nets rerouted, and the mask check found M1 to M6 and V1 to V5 changed and nothing below M1.

The own scripts passed on both layouts except the partial-load ratio (0.784 against at most 0.65), which made ``final-power`` and ``eco-scripts`` fail, and these were ``make signoff``'s only failures::

    partial  test=partial,seed=2   ...  build/rebinner/power/partial.saif       16.908  0.784  at most 0.65, FAIL
    make[1]: *** [checks.mk:89: final-power] Error 1
    make[1]: *** [eco.mk:97: eco-scripts] Error 1

Every damaged-input case failed as it must, the new one among them::

    power breakdown failed on a role table without the product gates' rule, as it must
    the frozen check failed on both faulty copies and the mask check on the moved cell, as they must

The hand-off of revision 1 holds ``shift_liberty.tcl``, and ``contents.txt`` says how to run it. Its constraints check compared 896 port slacks of each functional corner within 0.0001 ps, and in shift 439 ports with a timed setup path and 437 with a timed hold path at each corner, all equal.

Memory
------

The runs were scheduled by their measured peaks. ``make signoff`` ran alone, with a largest process of 18.0 GB (the ECO's main session) and 23.7 GB in use on the machine at most. The ``--record`` runs of run 31 on the same layouts had largest processes of 8.1 GB (base) and 9.3 GB (revision 1). The ``--record`` run of the base started when revision 1's sign-off had ended, beside the revision's scripts and faulty copies (at most 22.1 GB in use), then revision 1's ``--record`` ran, and the two ``--release`` runs ran side by side (largest processes 7.5 and 7.8 GB) beside a run of CI on the same commit, with at most 39.6 GB in use. No run was killed.

Verdicts
--------

=====================================  ==========================================================
Run                                    Verdict
=====================================  ==========================================================
``make signoff``, base                 SIGNOFF PASS, 29 passed, the record among them
``make signoff``, revision 1           SIGNOFF PASS, 30 passed, the record among them
``--record``, base                     SIGNOFF PASS, 28 passed, ``runs/signoff.csv`` unchanged
``--record``, revision 1               SIGNOFF PASS, 29 passed, ``runs/signoff.csv`` unchanged
``--release`` at ``be08577``, base     SIGNOFF PASS, 29 passed, the record among them
``--release`` at ``be08577``, rev. 1   SIGNOFF PASS, 30 passed, the record among them
=====================================  ==========================================================
