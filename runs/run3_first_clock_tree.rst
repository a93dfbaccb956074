Run 3: first clock tree and global route
========================================

Run 3 took the placed database of run 2's RTL (``de49fff``) through the new clock-tree and global-route stages, to try the macro clock tap and the repair at both corners before the RTL froze. Placement was run again with 8 threads and the scan-enable bound of shift mode in the flow's constraints, and came out at +17.1 ps.

The register tree was built first, with the macros taken off the clock net. The macro tap then hung the eight SRAM clock pins on the tree through one root buffer and four channel buffers. Its first version put the channel buffers at the mouths of the channels and grouped the pins by position, which gave eight groups instead of four and 205 to 254 ps between tap and macros, because the clock pins sit at the top of the macros, 87 um above the mouth. Grouping by bank and parity and placing each channel buffer beside the pins brought the two stages to 205 ps and the lead to 45.6 ps.

.. code-block:: text

   macro clock stages: 204.8 ps
   tap clknet_0_core_clk: macros 308.3 to 316.4 ps, target 297.9
   macro clock: tap clknet_0_core_clk, macros 308.3 to 316.4 ps, registers 357.9 ps mean, lead 45.6 ps
   [INFO RSZ-0032] Inserted 1629 hold buffers.
   Final congestion report: Total 4354066 544999 12.52%  0 / 0 / 0

======================  ===============  ===============
Figure                  Clock tree       Global route
======================  ===============  ===============
WNS at SS               +8.5 ps          +1.4 ps
Hold slack (SS and FF)  +3.5 ps          +2.9 ps
Hold buffers            1,629            (repaired again)
Overflow                                 0
Area                    19,737 um2       19,743 um2
======================  ===============  ===============

Detailed routing was started with 6 threads beside run 4's placement and had 9,614 violations after its first iteration (33 minutes). It was stopped in the second iteration to give the cores to run 4, so this run has no routed database, DRC count or sign-off figures.
