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

Detailed routing converged to no violation in four iterations (53 minutes on 14 threads), and the extracted layout met setup by +25.9 ps at SS in the flow's report, with hold at -4.2 ps at FF.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 9677.
   [INFO DRT-0199]   Number of violations = 827.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.

The whole sign-off run on this layout (``signoff run signoff/rebinner.toml -j 8``, 32 minutes) passed 26 checks, including equivalence, gate simulation, coverage, mutants, DRC, LVS, routing, power and IR drop, and failed three.

.. code-block:: text

   FAIL  slack        35 of 42 items passed
        fail hold/func/FF: -0.00419 ns (at least 0), g_lane[1].u_lane.tree_carry_10[3]$_DFF_P_/QN to g_lane[1].u_lane.valid_9$_SDFFE_PN0N_/SI; 8 of 12490 endpoints miss
        fail output_setup/shift/SS: -0.37811 ns (at least 0), core_rst_n to out_valid; 4 of 92 endpoints miss
        fail hold/shift/SS: -0.11558 ns (at least 0), snapshot_toggle$_SDFFE_PP0P_/QN to u_config_sync.u_snapshot_sync.first_stage$_DFF_P_/D; 118 of 12495 endpoints miss
   FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 77.621 ps (at most 60), u_address.stall$_DFF_P_/CLK; 4 of 5630 pins over
   ERROR record       runs/signoff.csv has no row for rebinner

The causes and fixes were these.

- Hold at FF: eight scan-in and data pins missed by up to 4.2 ps once the layout was extracted. The routed repair stage (``flow/eco.tcl``) repairs hold on the extracted parasitics with a 4 ps margin and routes only the touched nets again.
- Shift mode, reset to output: the shift constraints bounded the resets to 3 ns, which the 3 ns output budget used up completely, so the reset gating of the handshake outputs had no time. The bound is now the shift period, as the functional bound is the core period.
- Shift mode, hold between the clocks: the shift constraints timed the functional crossings for hold between two clocks with separate trees. In shift every flop takes its scan input, and the one scan path between the clocks passes a lockup latch, so hold is no longer checked between the clocks in shift. Setup between them stays at the shift period.
- Clock slew: one leaf of the ungated register tree reached four flops 60 to 72 um from its buffer (the stall and valid flops of the address generator and lane 0). The routed repair stage gives registers more than 50 um from their leaf buffer a buffer of their own.
- Record: the figures are recorded once a run is clean enough to keep.

======================  ===============================
Figure (sign-off)       Run 4, routed
======================  ===============================
Setup, func SS          +21.8 ps
Hold, func FF / SS      -4.2 ps / +8.5 ps
Clock skew              74.8 ps
Port skew               36.8 ps
IR drop                 1.27% (8.9 mV)
Power (TT, workload)    80.2 mW, of which 57.9 mW SRAM (estimate)
Placed cells            63,172
Utilization             53.0%
DRC / router markers    0 / 0 (25,658 stock markers not judged)
======================  ===============================

The project's own scripts on the same layout gave: SLVT 0 of 63,172 cells, 97.6% of flops behind clock gates, 3.1% of M7 tracks used, utilization 51.3% (53.0% with repair buffers), and a macro clock lead of 64.5 ps at SS but 18.0 ps at FF, below the 40 ps that ``scripts/clock_tree.sh`` allows. The macro branch is 205 ps of mostly wire delay, which hardly shrinks at FF, while the register tree is mostly cell delay. Power from the final netlist with its SPEF gave 24.19 mW full load, 17.67 mW partial load (73.0%, missed) and 2.20 mW idle (9.1%).

With the shift constraints corrected and the two remaining misses listed in ``signoff/pending``, a second whole run on the same layout (``signoff run signoff/rebinner.toml -j 12 --record``, 26 minutes) gave the verdict below and wrote ``runs/signoff.csv``. Shift mode now has +4,637 ps of setup slack at SS and meets hold but for the eight scan-in pins that also miss in the functional mode at FF.

.. code-block:: text

   SIGNOFF OPEN rebinner (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
