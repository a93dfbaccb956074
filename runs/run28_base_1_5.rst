Run 28: the base of release 1.5
===============================

Run 28 is ``make signoff THREADS=8`` in a clean clone of ``6234ad3`` with an empty build folder. It is the first build from empty of the flow merged after release 1.4: tree sizes chosen by their computed delay (run 26) and leaves of up to 24 registers within 50 um (run 27). Its layout is the base on which metal revision 1 is made (run 29), and release 1.5 builds it again (run 30).

The layout is the one that run 27 built on run 24's placement, figure for figure. The build from empty therefore shows that the extracted register skew of run 27 was not a draw of one routed trunk on a reused placement.

=============================================  ================  ================
Figure                                         Run 24 (1.4)      Run 28
=============================================  ================  ================
Leaves, stage buffers                          445, 46           326, 30
Hold buffers, tree and global route            340 + 719         322 + 844
Register skew at SS before the routed repair   63.9 ps           37.5 ps
Sign-off setup, hold SS, hold FF               +15.0, +14.4,     +19.3, +21.9,
                                               +11.0 ps          +8.7 ps
Clock slew at TT, port skew                    39.5, 16.7 ps     44.2, 18.0 ps
IR drop, total power                           1.61%, 77.67 mW   1.71%, 77.45 mW
Clock tree buffer power, full load             3.671 mW          3.382 mW
Standard cells, full, partial, idle            20.412, 17.116,   20.128, 16.908,
                                               1.311 mW          1.325 mW
Partial-load ratio                             0.839             0.840
Detailed routing                               903 s             1,035 s
=============================================  ================  ================

The routed repair measured the skew on the filled layout and added no cell::

    eco: core_clk register skew at SS 37.5 ps (309.4 to 346.9), target 80.0

Sign-off gave SIGNOFF PASS with 29 checks passed (frozen, antenna, rebuilt, levels and faults do not apply), and its record check passed against run 22's record. The own scripts passed except the partial-load ratio, which ``make signoff`` reports as its only failure. The skew target (at most 43.4 ps) and the clock tree buffer power target (at most 3.6 mW) are met. The partial-load ratio is unchanged.

The build took 46 minutes to the timing views on 8 threads, 17 of them in detailed routing. The run's own scripts and failing cases were those of ``6234ad3``, which count no used spare.
