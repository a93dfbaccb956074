Run 34: release 1.7
===================

Run 34 is ``make signoff THREADS=8`` in a clean clone of ``a7710cd`` with an empty build folder, in one uninterrupted run of that commit. It builds all-layer revision 1 from synthesis to its timing views, makes the ECO rehearsal on it, writes the base's hand-off views, signs off the base and runs the own scripts on it, and then does the same for the rehearsal, including the frozen and mask checks on the two faulty copies. The run took 2 h 46 min: 41 minutes to the base's timing views (15 of them in detailed routing), 3.6 minutes for the rehearsal's layout, and the rest in the two sign-off runs, the own scripts and the faulty copies. The scan simulation with the flag captures took about 12 minutes at each of its four calls (base, rehearsal and two damaged inputs), which is most of the 30 minutes that this run took over run 32's.

The commit holds the record that run 33's ``signoff run --record`` wrote, so the build had to give run 33's layout again for its record check to pass. Every database from synthesis to the final layout has the same MD5 sum as run 33's, the final netlist too, and the SPEF differs only in its date line. The GDS files differ only in their time stamps, and the mask comparison finds no layer that differs. The ECO rehearsal's final database is run 33's as well.

``make signoff``'s run of ``signoff/rebinner.toml`` gave SIGNOFF PASS with 29 checks passed, the record among them (frozen, antenna, rebuilt, levels and faults do not apply)::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rebinner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its run of ``signoff/rebinner-eco.toml`` gave SIGNOFF PASS with 30 checks passed, frozen and the record among them. The frozen check gave 0 cells added, removed, moved or resized and 3 nets rerouted, and the mask check found M1 to M5 and V1 to V4 changed and nothing below M1. The own scripts passed on both layouts except the partial-load ratio (0.785 against at most 0.65), which made ``final-power`` and ``eco-scripts`` fail, and these were ``make signoff``'s only failures::

    partial  test=partial,seed=2    86111.192-96777.176   12288  12288   8168 ...  16.990  0.785  at most 0.65, FAIL
    make[1]: *** [checks.mk:89: final-power] Error 1
    make[1]: *** [eco.mk:68: eco-scripts] Error 1

The scan simulation passed on both layouts with the six captures of the flags, and every damaged-input case failed as it must, the new one among them::

    netlist checks failed on every damaged input, as they must
    final-layout scripts failed on every damaged input, as they must
    power breakdown failed on a role table without the product gates' rule, as it must
    the frozen check failed on both faulty copies and the mask check on the moved cell, as they must

The hand-off's ``contents.txt`` names the revision and the clean tree::

    revision: all-layer 1, metal 0 (ID reads 32'h5242_0102)
    commit: a7710cd8c6d00562e885141bda4f96c722f560da (a7710cd)
    tree: clean
    sdc check: func slow: 448 ports, 896 slacks, largest difference 0.0001 ps (scan_en setup)
    sdc check: shift slow: 448 ports, 896 slacks, all equal, 439 ports timed in setup and 437 in hold

Memory
------

The runs were scheduled by their measured peaks. ``make signoff``'s largest process took 11.3 GB, against 18.0 GB in run 32, whose metal revision needed a larger ECO session. The ``--release`` runs of both configurations ran beside it at four jobs, the base's from the end of the base's layout and the rehearsal's once the base's had ended, and then the ``--record`` runs, one at a time, at most two sign-off runs beside ``make signoff``'s own. At most 29.7 GB were in use on the machine. No run was killed.

Verdicts
--------

=======================================  ==========================================================
Run                                      Verdict
=======================================  ==========================================================
``make signoff``, base                   SIGNOFF PASS, 29 passed, the record among them
``make signoff``, rehearsal              SIGNOFF PASS, 30 passed, frozen and the record among them
``--release`` at ``1215fc7``, base       SIGNOFF PASS, 29 passed
``--release`` at ``1215fc7``, rehearsal  SIGNOFF PASS, 30 passed
``--record`` at ``1215fc7``, base        SIGNOFF PASS, 28 passed, ``runs/signoff.csv`` unchanged
``--record`` at ``1215fc7``, rehearsal   SIGNOFF PASS, 29 passed, ``runs/signoff.csv`` unchanged
=======================================  ==========================================================

The ``--release`` and ``--record`` runs ran in a second clone at ``1215fc7``, which differs from ``a7710cd`` only in documents and the layout picture, with its build folder linked to run 34's, so that ``make signoff``'s clone stayed at its own commit throughout.
