Runs 36 and 37: release 1.8
===========================

Release 1.8 is built from ``7c7b957``, which holds the pin plan, the testbench changes and release 1.7's record. ``signoff run --record`` of both configurations at that commit on run 35's build had left ``runs/signoff.csv`` unchanged (``runs/run35_pin_plan.rst``).

Run 36
------

Run 36 is ``make signoff THREADS=8`` in a clean clone of ``7c7b957`` with an empty build folder. It reached the end of the layout, the timing views, the ECO rehearsal's layout and the hand-off views in 63 minutes, slower than run 34's 41 because CI and run 35's ``--record`` runs shared the machine. Every database of run 36 has the MD5 sum of run 35's, and ``scripts/compare_builds.sh`` against run 34 gives what it gave for run 35, with the timing views now at run 34's MD5 sums::

    3_floorplan.odb: FAIL, DEF differs in its pins alone, 350 pin lines
    final.def: same MD5 460dae8b3085ac7d3844f2d0ebf69d95
    final.gds: other MD5, no mask differs
    rebinner_slow.lib: same MD5 0588fcb7bb4f38db4842e284b59df8bd
    handoff/rebinner.lef: same MD5 fb8c606fec97e427ed537e552a34b91d

``signoff run --release`` of both configurations started on run 36's build when its layout was complete, from a second clone at ``d96479e``, which changes only documents. Both gave SIGNOFF PASS, in 28.5 minutes each, with a largest process of 7.6 GB::

    SIGNOFF PASS rebinner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rebinner-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base's own sign-off run of ``make signoff`` started at the same time, so three sign-off runs shared the machine, and eight minutes later the kernel stopped it::

    Out of memory: Killed process 28535 (python3) total-vm:10006352kB, anon-rss:5900504kB

A sampler of the machine's used memory every 30 seconds read 46 GB of 47 GB just before. The schedule had counted a sign-off run at about 9 GB, its largest process, but a run's tools work side by side, and three runs in their routing, timing and simulation checks together took the whole machine. Run 36 was stopped after the kill, since its base sign-off could no longer come from one uninterrupted run. It is not a release.

Run 37
------

Run 37 is ``make signoff THREADS=8`` in a new clean clone of ``7c7b957`` with an empty build folder, started while the two ``--release`` runs were finishing, with their processes given an OOM score of 500 so that the kernel would take them first. No other sign-off run shared the machine with its own.

Run 37 reached the end of its layout, the ECO rehearsal and the hand-off views in 67 minutes, 16 of them in global placement while the ``--release`` runs were still at work. Every database from synthesis to the final layout, the timing views, the rehearsal's final database and the abstract have the MD5 sums of run 36's, so runs 35, 36 and 37 built one layout, which is release 1.7's layout with the pins of the plan.

Its base sign-off gave SIGNOFF PASS with 29 checks passed, the record among them::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rebinner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The floorplan check held all 448 signal pins to the plan on the floorplan, the stitched placement and the final layout::

    plan: 448 signal pins at their entries in pin_plan.txt
    floorplan check passed

Run 37 took 3 h 10 min, and its largest process 11.5 GB. The rehearsal's sign-off gave SIGNOFF PASS with 30 checks passed, frozen and the record among them, and the mask check found nothing below M1::

    mask_diff: PASS, no layer below M1 differs
    SIGNOFF PASS rebinner-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own scripts passed on the base, the floorplan check with the pin plan, the M7 tracks, the gated share (97.6%), the Vt mix (no SLVT), the spare cells, the clock tree (macro lead 83.5 ps at SS and 43.6 ps at FF), the scan shift with the six captures of the flags, the four-state simulation of the final netlist and the hand-off SDC check among them, and every damaged-input case failed as it must. The same scripts passed on the rehearsal, and the frozen and mask checks failed on its two faulty copies as they must. The power figures did not run on either layout::

    [1000] %Error: rebinner_tb.sv:173: Assertion failed in TOP.rebinner_tb.fail: no expected ID revision fields from the build
    make[1]: *** [power.mk:10: power-figures] Error 1

``scripts/power_ratio.sh`` builds the sign-off bench at gate level for the activity of each load, and it did not pass the bench defines that the expected revision fields had become, so every power run stopped at its start. CI does not run the power figures, so nothing showed it before run 37. The script takes the defines from the design file since ``90d420d``, and the power figures and their breakdown were run again with it on run 37's final netlist and parasitics. They give release 1.7's figures in the same windows, and the breakdown adds up to them::

    full     test=workload,seed=1     16814.412-27480.396      12288   12288    8192       21.635     1.000
    partial  test=partial,seed=2      86111.192-96777.176      12288   12288    8168       16.990     0.785
    idle     test=idle,seed=10        2195.556-12861.540       12288       0       0        1.342     0.062

The partial-load ratio misses its target as before (0.785 against at most 0.65), and the idle ratio meets it. The mended script gives the same three figures on the rehearsal's layout. The new case at the end of the partial run comes after its window, so the window and the activity in it are those of release 1.7.

Memory
------

The machine's used memory was read every 30 seconds. Run 35's ``--record`` runs went one after the other beside CI and run 36's layout. In run 36, the two ``--release`` runs and the base's own sign-off run took 46 GB, and the kernel ended the latter. Run 37 ran with at most the two ``--release`` runs, which were in their last 20 minutes, beside its layout, and alone from its own sign-off on. The machine read at most 25 GB in use while the ``--release`` runs were still at work, and at most 17 GB after them.

Verdicts
--------

==================================================  ============================================================
Run                                                 Verdict
==================================================  ============================================================
``--record`` at ``7c7b957``, run 35, base           SIGNOFF PASS, 28 passed, ``runs/signoff.csv`` unchanged
``--record`` at ``7c7b957``, run 35, rehearsal      SIGNOFF PASS, 29 passed, ``runs/signoff.csv`` unchanged
``--release`` at ``d96479e``, run 36, base          SIGNOFF PASS, 29 passed, the record among them
``--release`` at ``d96479e``, run 36, rehearsal     SIGNOFF PASS, 30 passed, frozen and the record among them
``make signoff``, run 36, base                      ended by the kernel's out-of-memory killer; run stopped
``make signoff``, run 37, base                      SIGNOFF PASS, 29 passed, the record among them
``make signoff``, run 37, rehearsal                 SIGNOFF PASS, 30 passed, frozen and the record among them
==================================================  ============================================================
