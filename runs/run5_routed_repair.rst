Run 5: routed repair of run 4 (stopped)
=======================================

Run 5 tried to mend the hold misses at FF and the one long clock leaf of run 4 on its routed database, with the stage ``flow/eco.tcl`` in a copy of the build folder. The stage reads the layout's own extracted parasitics at both corners, splits clock leaves whose registers lie more than 50 um from their buffer, repairs hold with a 4 ps margin, takes up the wires of every net on a new, moved or resized cell, and routes again.

.. code-block:: text

   worst slack min -4.2
   tns min -12.1
   eco: clock_leaf_0 drives 2 registers of clknet_3_6_0_core_clk_regs
   eco: clock_leaf_1 drives 1 registers of clknet_3_3_0_core_clk_regs
   [INFO RSZ-0046] Found 38 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 38 hold buffers.
   eco: 169 nets routed again
   [INFO DRT-0199]   Number of violations = 1023.
   [INFO DRT-0199]   Number of violations = 862.
   [ERROR DRT-1231] Pin g_lane\[0\].u_lane.scaled_13\[27\]$_DFF_P_/SE does not have access point

Although only 169 nets had lost their wires, the router worked over the whole layout, and its first two iterations took 40 minutes on 10 threads (the full route of run 4 took 53 minutes on 14). It then stopped in the third iteration on the scan-enable pin of a flop whose net had not been touched, next to a cell that detailed placement had moved. The stage now catches that error, takes up the wire of the reported pin's net as well and starts the routing again, up to three times. That version was started again beside the sign-off run of run 4's layout. It repeated the same repair (38 hold buffers, two clock-leaf buffers) and the same first iteration (1,023 violations), and was stopped in its second iteration at 975 violations to end the session, before the point where the first attempt had failed. So the retry has not been seen to work.

The final stages therefore still read the fill stage's database, and the routed repair stays out of the default chain (``make eco`` runs it). Run 4 is the layout of record. Its hold misses at FF and its clock-slew misses stand in ``signoff/pending``.
