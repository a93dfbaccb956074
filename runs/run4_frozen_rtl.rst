Run 4: frozen RTL to GDS
========================

Run 4 is the first full pass of the frozen RTL (``f0b116d``) with ``make route`` and then the final stages, 8 threads to global route and 14 in detailed routing.

The RTL gated the capture registers by row and split the adder tree for partial-load power, and synthesis gave 61,403 cells (64,231 in run 2). The floorplan sized the core to 234.58 x 157.68 um at 52.0%. Placement met setup with the same flow as run 3.

.. code-block:: text

   core 234.58 x 157.68 um, taps 125.0 um2, utilization 52.0%, channels 25.20 um
   macro clock stages: 207.2 ps
   macro clock: tap clknet_0_core_clk, macros 309.9 to 317.9 ps, registers 365.9 ps mean, lead 52.0 ps
   [INFO RSZ-0032] Inserted 1637 hold buffers.
   Final congestion report: Total 4303395 537253 12.48%  0 / 0 / 0
   [INFO RSZ-0032] Inserted 522 hold buffers.

======================  ===============  ===============  ===============
Figure                  Placement        Clock tree       Global route
======================  ===============  ===============  ===============
WNS at SS               +24.1 ps         +6.7 ps          +0.5 ps
Hold slack (SS and FF)  not timed        +4.5 ps          +1.3 ps
Hold buffers                             1,637            522 more
Overflow                                                  0
Area                    19,245 um2       19,561 um2       19,600 um2
======================  ===============  ===============  ===============

At global route the setup repair fixed 12 endpoints in the lanes' adder tree and reciprocal (from -29.7 ps), and the hold repair 386 endpoints, most of them fill-data and scan-in pins.
