Run 1: first placement of the full design
=========================================

The first RTL that passed the bench was taken through synthesis, scan swap, floorplan, power grid, global placement, scan stitching, repair and detailed placement (``make place`` on 4 threads). The flow used LVT cells only, the Kogge-Stone adder map and ABC with a delay target of 868 ps.

Synthesis gave 58,176 cells (5,196 flops and 130 clock gates) and 18,305 um2 with the macros. The core came out at 237.1 x 157.7 um for 52.00% utilization, and the eight macros stand in one row at the north edge in four face-to-face pairs with 25.8 um pin channels.

.. code-block:: text

   Design area 19831 um^2 54% utilization.
   tns max -65427.3
   wns max -335.2

The worst endpoints lie in the lanes (adder tree and normalize), the weight unit (``d * KSCALE`` and both Horner steps) and the address generator (``PITCH * H``). An ideal-clock timing of the synthesized netlist alone already showed -291 ps there, so the paths are long in the RTL and not in the placement. ABC also relaxes every path once the worst cannot meet the target, which turned some 29-bit adders in the lanes into ripple chains.

The fix that follows is in the RTL: more pipeline stages in those three units, within the latency bound of 22 cycles.

========================  ==============
Figure                    Run 1
========================  ==============
Synthesized cells         58,176
Placed instances          67,492
Core                      237.1 x 157.7 um
Utilization (floorplan)   52.00%
WNS at SS (setup)         -335.2 ps
TNS at SS                 -65,427 ps
========================  ==============

Hold, global routing and DRC were not run at this stage.
