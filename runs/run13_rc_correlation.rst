Run 13: global-route parasitics against extraction
==================================================

The clock tree and global-route stages repair hold on estimated parasitics: the platform's layer table (``setRC.tcl``), the M5 value for clock wires at the tree stage, and ``estimate_parasitics -global_routing`` at global route. Sign-off reads hold on extracted parasitics, and it has read hold worse than the estimate, so both repairs keep a 15 ps hold margin (``HOLD_MARGIN_PS``). This record compares run 13's global-route estimate with the flow's own extraction of run 13's filled layout to find where the difference comes from.

The estimate is a fresh ``global_route`` of run 13's ``7_global_route.odb`` with the stage's settings, then ``estimate_parasitics -global_routing``. The extraction is run 13's ``9_fill.spef`` (OpenRCX with ``rcx_patterns.rules``) on ``9_fill.odb``, read for both corners. The two databases hold the same 65,098 cells (fill and taps left out) with no master changed, so they differ only by detailed routing and fill. Both sessions read the port budgets after their parasitics, as the flow's stages do. The extracted session gives run 13's flow figures before the routed repair (hold +4.1 ps at SS and +8.1 ps at FF, setup +18.5 ps at SS).

.. code-block:: text

   scripts/rc_correlation.sh build/rebinner/7_global_route.odb build/rebinner/9_fill.odb \
     build/rebinner/9_fill.spef /tmp/rcgap/out flow/wire_rc.tcl

The script fits unit values per layer by least squares over every net of at least 2 um, with one term per via. Net capacitance is the SPEF total (ground and coupling). Net resistance is the sum of its resistors. Wire delay is the Elmore delay from the driver to the slowest load, with the load pin capacitances added.

Unit values by layer
--------------------

The extraction is fitted against the layer lengths of the routed wires. The estimate's own SPEF, fitted the same way against its global routes, gives back the platform table within 5%, which checks the method.

=====  ==============  ==============  =====  ==============  ==============  =====
Layer  Estimate R      Run 13 R        Ratio  Estimate C      Run 13 C        Ratio
       (ohm/um)        (ohm/um)               (fF/um)         (fF/um)
=====  ==============  ==============  =====  ==============  ==============  =====
M2     46.2            29.8            0.65   0.185           0.150           0.82
M3     36.3            31.3            0.86   0.154           0.148           0.96
M4     20.3            17.8            0.88   0.189           0.143           0.76
M5     19.3            18.5            0.96   0.172           0.147           0.86
M6     11.9            11.5            0.97   0.176           0.139           0.79
M7     12.5            11.7            0.93   0.147           0.185           1.26
=====  ==============  ==============  =====  ==============  ==============  =====

The fitted via term is 17.6 ohm, against 17.2, 11.8 and 8.2 ohm a cut in the platform table. M7 carries no wire of the block in run 13 (below 0.1% of the length), so its fitted values rest on a few nets and are not used. Nets with 90% of their length on one layer agree with the fit for capacitance (0.147, 0.148, 0.147 and 0.142 fF/um on M2, M3, M4 and M6). The clock wire value of the tree stage is M5's, 19.3 ohm/um and 0.172 fF/um.

Layers and lengths
------------------

=======================  ===========  =====  =====  =====  =====  =====
Run 13 wire              Length (um)  M2     M3     M4     M5     M6
=======================  ===========  =====  =====  =====  =====  =====
Clock, global routes     19,295       30.4%  28.0%  24.8%  16.1%  0.7%
Clock, routed            14,703       26.8%  27.5%  28.5%  16.3%  0.9%
Signal, global routes    382,897      40.5%  36.4%  13.0%  2.0%   8.1%
Signal, routed           297,085      32.7%  34.3%  20.2%  2.4%   10.4%
=======================  ===========  =====  =====  =====  =====  =====

The global routes are 31% longer than the routed clock wire and 29% longer than the routed signal wire. The difference sits in short nets: those with less than 5 um of global route keep 0.54 of it after detailed routing (median). Note that ``set_routing_layers -clock M4-M5`` does not keep the clock nets there: 58% of the clock wire is on M2 and M3 in the global routes and 54% after detailed routing. Which clock nets the router leaves outside the range was not traced.

Net by net
----------

Run 13's extracted figure over the estimate, median with the 5th and 95th percentiles. Short nets have less than 5 um of global route and long nets 50 um or more. Total capacitance includes the pin capacitance.

==============  ======  ==================  ==================  ==================
Run 13 nets     Count   Total C             Wire delay          Length
==============  ======  ==================  ==================  ==================
Clock, short    216     0.88 (0.79-0.95)    0.70 (0.51-0.88)    0.61 (0.27-0.93)
Clock, medium   765     0.90 (0.74-0.96)    0.79 (0.58-1.24)    0.69 (0.51-0.89)
Clock, long     50      0.75 (0.65-0.92)    0.67 (0.53-0.93)    0.93 (0.80-0.98)
Signal, short   50,650  0.91 (0.79-0.98)    0.77 (0.49-1.37)    0.54 (0.21-1.00)
Signal, medium  13,440  0.92 (0.71-1.02)    0.87 (0.55-1.27)    0.80 (0.54-0.99)
Signal, long    1,326   0.91 (0.66-1.14)    0.77 (0.39-1.30)    0.97 (0.71-0.99)
==============  ======  ==================  ==================  ==================

Endpoint slack
--------------

Each endpoint's worst path is compared. The clock part is the change of launch minus capture clock arrival (sign taken so that a positive value is slack gained), and the data part is the rest, which also holds the check time of the capturing cell. Gaps are extracted minus estimated slack in ps, as mean, 1st percentile, median and lowest.

===================  ==========================  ==========================  ==========================
Run 13, 17,928       Slack                       Clock part                  Data part
hold endpoints
===================  ==========================  ==========================  ==========================
Hold at SS           -18.6, -80.5, -5.5, -88.2   +24.4, -5.6, +11.3, -174.3  -43.0, -133.9, -15.1, -142.2
Hold at FF           -9.4, -42.1, -2.9, -48.1    +12.9, -2.0, +5.9, -101.5   -22.2, -71.1, -7.7, -77.9
===================  ==========================  ==========================  ==========================

The capture clock arrives 59.0 ps earlier at SS and 30.6 ps earlier at FF (medians) on the extracted layout, and register launch clocks 45.3 and 23.7 ps earlier. Setup at SS gains 27.5 ps on average (1st percentile -8.2 ps), with the capture clock 53.5 ps earlier and the data part +18.0 ps (medians). One setup endpoint reads about -4,000 ps in every comparison, which is a change of path pairing rather than of parasitics, and was not traced.

Cause
-----

The estimate overstates the capacitance of every net, in two ways that add. Global routes are about 30% longer than the routed wires, mostly in short nets, and the extracted unit capacitance is 4% to 24% below the platform's on M2 to M6. The extracted M2 resistance is also 35% below the platform's. Clock nets therefore come out 10% to 25% lighter and 20% to 33% faster on extraction, and the whole tree arrives 30 ps (FF) to 59 ps (SS) earlier. Launch and capture move together for most register pairs, but not exactly, since their branches differ in depth and wire. Data wires are also faster on extraction, and hold-critical data paths are short and full of hold buffers, whose wires are the short nets that the estimate overstates most. The hold gap is the data part (median -15.1 ps at SS and -7.7 ps at FF) less a spread clock part. The estimate also hides the SS hold corner: its worst hold at SS is +24.6 ps where the extraction reads +4.1 ps, so the repair at global route never saw SS hold. FF endpoints within 20 ps of the estimate (2,623) lose 0.3 ps on average and at most 9.1 ps.

Correction
----------

``flow/wire_rc.tcl`` holds unit values per layer fitted to run 13's extracted net capacitance and resistance against the layer lengths of the global routes, so that they carry the longer global routes as well as the unit values. It is sourced after ``setRC.tcl`` and after ``set_wire_rc -clock -layer M5``, so the tree stage keeps its clock wire value. Via resistances stay as in the platform table, since the fitted via term (18.9 ohm) matches them. Capacitance is fitted without a via term, since the estimate has none.

=====  =====================  ======================
Layer  R (ohm/um)             C (fF/um)
=====  =====================  ======================
M2     36.5                   0.119
M3     31.0                   0.136
M4     18.5                   0.138
M5     21.0                   0.144
M6     10.9                   0.137
=====  =====================  ======================

With these values on ``7_global_route.odb`` (the same fresh global route):

=====================================  =================  =================  =================
Run 13                                 Extraction         Estimate           Corrected estimate
=====================================  =================  =================  =================
Worst hold at SS                       +4.1 ps            +24.6 ps           +10.9 ps
Worst hold at FF                       +8.1 ps            +14.6 ps           +10.8 ps
Worst setup at SS                      +18.5 ps           -0.5 ps            +16.8 ps
Hold gap at SS, mean and 1st pct.                         -18.6, -80.5 ps    +0.2, -16.0 ps
Hold gap at FF, mean and 1st pct.                         -9.4, -42.1 ps     +3.5, -7.1 ps
Capture clock shift, SS and FF                            -59.0, -30.6 ps    -25.7, -13.5 ps
Setup gap at SS, mean and 1st pct.                        +27.5, -8.2 ps     -2.7, -34.7 ps
=====================================  =================  =================  =================

.. code-block:: text

   FF hold slack, extracted minus corrected (ps)
     slack     17928  mean    3.478  p1    -7.140  p5    -2.320  p50    1.320  p95   14.690  p99   23.120  lowest  -13.770
     clock     17928  mean    5.865  p1    -1.730  p5     0.710  p50    3.060  p95   15.310  p99   17.760  lowest -103.950
     data      17928  mean   -2.388  p1   -17.420  p5   -11.920  p50   -2.300  p95    6.220  p99   20.510  lowest -153.700
     endpoints below 20 ps at the estimate:
     slack      3086  mean    0.192  p1    -3.440  p5    -1.340  p50   -0.070  p95    2.770  p99    5.750  lowest   -7.900

The correction removes the mean hold gap at both corners and most of the tail at SS (lowest -28.4 ps where it was -88.2 ps). Clock nets of medium length now read 0.99 of the extracted capacitance (median), signal nets 0.96 to 1.03. The clock tree still arrives 26 ps (SS) and 13 ps (FF) early on extraction, because one value per layer cannot follow the clock nets, whose global routes are longer relative to their routed wire than the signal nets'.

Hold margin
-----------

The repair leaves the endpoints that it mends at the margin, so the margin must cover the slack that such endpoints lose on extraction. On the corrected estimate, the 3,086 FF endpoints within 20 ps lose at most 7.9 ps (1st percentile 3.4 ps, mean 0.2 ps gained). At SS only three endpoints are within 20 ps, and the worst of them loses 12.9 ps. A margin of 13 ps covers every endpoint near the margin at both corners in run 13, and the routed repair, which raises hold to 8 ps by flavor swaps, takes what the percentile leaves. Without the correction the same FF figures give 9.1 ps, but that estimate repairs no SS endpoint, which lost up to 88 ps in run 13. The corrected estimate also loses the setup pessimism that the global-route repair has worked with (27.5 ps on average at SS), and its 1st percentile reads 34.7 ps optimistic, so ``SETUP_MARGIN_PS`` must be set again with it.

What was not measured
---------------------

The correction was not run through the flow: no repair, detailed route or sign-off was run with it, so the margin above rests on run 13's layout, which was repaired on the uncorrected estimate. The tree stage's placement estimate (``set_wire_rc``) was not compared with the extraction. The estimate is a fresh global route of the saved database, not the stage's own routes, and its worst hold at FF (+14.6 ps) is 0.3 ps below the stage's report. The extraction is the flow's single-corner SPEF, read for both corners; sign-off's per-corner parasitics were not compared. Wire delay is the script's own Elmore figure, with loops in an extracted net cut where the walk first closes them, and not the timer's delay calculation.
