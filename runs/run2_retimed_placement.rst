Run 2: placement after re-pipelining
====================================

Run 1 missed the placed timing target by 290 ps in the lanes, the weight unit and the address generator. The RTL was re-pipelined (latency from issue 16 to 18 cycles): the weight path got stages for ``f * KSCALE``, the kernel argument and each Horner step, the lane products, tree and normalize became carry-save pairs, ``H`` is accumulated per channel instead of multiplied, and the register-side ``KSCALE`` product is spread over three ``cfg_clk`` edges. On the synthesized netlist with ideal clocks the worst slack at SS with LVT cells went from -267.5 ps to +170.3 ps.

The flow was then rerun from synthesis to detailed placement (``make place``, 4 threads, LVT only) on commit ``de49fff``.

.. code-block:: text

   Design area 19426 um^2 52% utilization.
   tns max -589.3
   wns max -35.9

The worst endpoints are no longer in the data path. They are the scan-enable pins of register-side flops, reached from ``scan_en`` through a chain of 17 load buffers (852 ps against the 868 ps bound on paths from ``core_clk`` to ``cfg_clk``). This path exists only in the flow, which leaves ``scan_en`` free so that its tree is built, while sign-off holds it at 0 in the functional mode. Its buffer tree is the next thing to fix, before the clock tree.

========================  ==================  ==================
Figure                    Run 1               Run 2
========================  ==================  ==================
Latency from issue        16 cycles           18 cycles
Synthesized cells         58,176              64,231
Synthesized area          18,305 um2          18,657 um2
WNS at SS, placed         -335.2 ps           -35.9 ps
TNS at SS, placed         -65,427 ps          -589 ps
Utilization, placed       54%                 52%
========================  ==================  ==================

Hold, global routing and DRC were not run on this database.
