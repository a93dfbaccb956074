Run 30: release 1.5
===================

Run 30 is ``make signoff THREADS=8`` in a clean clone of ``8f056a9`` with an empty build folder. It builds the base from synthesis to its timing views, makes metal revision 1 on the base's final layout, writes the revision's hand-off views, signs off the base with ``signoff/rebinner.toml`` and runs the own scripts on it, and then does the same for revision 1 with ``signoff/rebinner-eco.toml``, including the frozen and mask checks on two faulty copies.

The base
--------

The base is run 28's layout byte for byte: its routed database and final netlist have the same MD5 sums. The routed repair measured the register skew on the filled layout and swapped one cell::

    eco: core_clk register skew at SS 37.5 ps (309.4 to 346.9), target 80.0
    eco: macro branch root to SLVT (1 cells), lead at SS 97.0 ps

``make signoff``'s run of ``signoff/rebinner.toml`` gave SIGNOFF PASS with 29 checks passed, the record among them (frozen, antenna, rebuilt, levels and faults do not apply): setup +19.3 ps at SS, hold +21.9 ps at SS and +8.7 ps at FF, shift setup +1.95 ns, clock slew 44.2 ps at TT, port skew 18.0 ps, IR drop 1.71% on ``VDD`` and 1.40% on ``VSS``, and 77.45 mW in all. The hand-off of revision 1 compared 896 port slacks of each functional corner within 0.0001 ps, and in shift 439 ports with a timed setup path and 437 with a timed hold path at each corner, all equal.

BASE_SCRIPTS

Metal revision 1
----------------

The ECO stage at ``8f056a9`` took 44 spare cells and routed 77 nets again, with the layout of run 29's second try, byte for byte. Its sign-off (the ``--record`` run, started beside ``make signoff`` as soon as the layout existed) passed 28 checks and failed one::

    fail slew/func/SS: 2 pins over; worst spare_03_oai21_1/B 0.6338 ns (at most 0.32), spare_05_oai21_0/B 0.6184 ns (at most 0.32)

Run 29 had moved the core's snapshot copies 44 um down to the core's snapshot of the fill errors, with their data gates. The data gate reads the net from the lane's clamp test, which a spare ``BUFx2`` drives about 200 um from the east side, so that net now ran on past the flags to the copies, and its slew at the far gates was twice the limit. Run 29 had checked only the clocks and the slack of that layout, not the electrical limits. ``ac87a77`` keeps the data gates by the flags, so that the long net ends there and only the gate's own output runs to the copy. It changes nothing else. It was pulled into the clone while ``make signoff`` still ran the base's own scripts, and make made revision 1 again on the same base (``make eco-layout``, then ``make handoff``). The later steps of ``make signoff`` read the new layout.

The second ECO took 44 spare cells of eight groups, routed 78 nets again in 531 s with 0 new markers (115 before and after) and a peak of 17.8 GB, and gave setup +22.4 ps at SS and hold +8.7 ps at FF on the flow's extraction. The masks M1 to M6 and V1 to V5 differ from the base's, and none below M1.

ECO_SIGNOFF

Verdicts
--------

VERDICT_TEXT
