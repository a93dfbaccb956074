Power, clock gating and Vt measurement
======================================

Three scripts of the project measure the targets that the sign-off command does not judge, and a fourth breaks the power down. Each reads a netlist (the first two also a database), prints its figure with the input that it read, and exits with 1 when the target is missed and with 2 when an input is missing or a tool fails.

====================================================================  =========================================  ========================
Command                                                               Figure                                     Target
====================================================================  =========================================  ========================
``scripts/gated_share.sh build/rebinner/1_synth.v``                   flip-flops clocked through an ICG          at least 90%
``scripts/vt_mix.sh build/rebinner/5_place.odb``                      SLVT cells among the standard cells        at most 25%
``scripts/power_ratio.sh build/rebinner/1_synth.v``                   idle and partial-load standard-cell power  15% and 65% of full load
``scripts/power_breakdown.sh build/power build/rebinner/final.spef``  power by unit and class, SRAM estimate     none
====================================================================  =========================================  ========================

The breakdown reads the folder that the power ratio script wrote (its netlist copy, SAIF files, window summaries and power logs) and exits with 2 when an input is missing, a figure cannot be parsed or its sums differ from the power ratio figure by more than 0.5%. ``make power-figures`` runs both scripts on the final netlist with its SPEF (see Power figures for hand-off).

Clock gating
------------

A flip-flop counts as gated when its clock pin is driven by an ICG cell, directly or through the buffers and inverters of the clock tree. The flip-flops are the edge-triggered cells of the standard-cell library, so the lockup latches, the clock gates themselves and the SRAM macros are not counted. The script lists the ungated flip-flops by the clock net that reaches them.

Vt mix
~~~~~~

Cells are counted by the flavor suffix of their master (``_L``, ``_SL``, ``_R``). Fill and decap cells (LEF class ``CORE SPACER``), tap cells (``CORE WELLTAP``) and the macros are not counted.

Power ratios
------------

The activity comes from a gate-level simulation of the netlist that is measured. The testbench runs unchanged under Verilator, with cell models that Yosys makes from the typical ASAP7 Liberty, the clock-gate model ``tb/models/ICGx2_ASAP7_75t_L.sv`` (which also stands for the other ICG sizes) and the SRAM model ``tb/models/fakeram_256x128.sv``. A harness around the testbench (``tests/power/activity.cpp``) writes a SAIF file of every cell pin over one window of a run, and counts the core cycles, output beats and fill words in that window. OpenSTA then reads the netlist, ``constraints/func.sdc`` and the SAIF file, and reports power at the typical corner (TT, 0.7 V, 25 C). Standard-cell power is the total less the macros. Without parasitics the loads are pin capacitances. A SPEF file can be given as the second argument. The script works in ``build/power``, or in the folder that the environment variable ``POWER_BUILD`` names, so that two measurements can run side by side.

Each window is found by content. The testbench raises ``activity_window`` at a chunk boundary that it sees at the output port and lowers it 12,288 cycles (eight chunks) later, and the harness opens the SAIF file on the rise and closes it on the fall. The windows therefore cannot drift with the bench's timing, and every load is averaged over the same length. The geometries and the definition of idle are given in the specification (Stall, clock gating and isolation).

=======  =============================  ===============================================================  ===============================
Load     Run                            Window                                                           Geometry
=======  =============================  ===============================================================  ===============================
Full     ``+test=workload +seed=1``     taken beat of position 0 of chunk 12 of the first view to that   ``PITCH`` 820, ``ORIGIN``
                                        of chunk 20                                                      37,376, ``SLOPE`` 16
Partial  ``+test=partial +seed=2``      taken beat of position 0 of chunk 4 of the third view to that    ``PITCH`` 448, ``ORIGIN``
                                        of chunk 12                                                      30,208, ``SLOPE`` 16
Idle     ``+test=idle +seed=10``        about 100 cycles after the last beat of the run's only chunk,    as full load
                                        for 12,288 cycles
=======  =============================  ===============================================================  ===============================

Full load is the sustained workload run, which also measures the throughput. At ``PITCH`` 820, the lowest pitch above the partial-load threshold, every multiplier is enabled, and at this geometry 90% of the taps lie on the detector and 76% of the positions use all sixteen multipliers. No geometry at this pitch puts more than 90.1% of the taps on the detector, since the direct and conjugate windows are 51.25 rows apart. In the partial-load window every inner tap lies on the detector. Both loaded windows carry random samples at one beat per cycle, with each bank filling its next half alongside the reads. The script fails when a window never opens or never closes, when the windows differ in length, unless a loaded window carries a beat in at least 99% of its cycles and an idle window no beat and no fill word, and unless the SAIF file annotates at least 95% of the netlist's pins. A gated clock pin takes its toggles from the run and an ungated one those of its clock.

Up to run 4 the windows were fixed times in other runs (the first view of ``test=registers`` for full load, 12.43 of 16 taps in use, and the wait for the first commit in ``test=core_reset`` for idle). On run 4's final netlist and SPEF the content windows give full 23.715 mW, partial 19.752 mW (0.833) and idle 1.487 mW (0.063), where the fixed windows gave 24.19, 17.67 (0.730) and 2.20 mW (0.091). The partial window now keeps every inner tap busy on random data, and the full window is held to the 90% of taps that the detector allows.

Verilator counts a toggle for each bit that is high when a SAIF file opens. The harness therefore writes a zero-length file at the same instant and subtracts its counts. OpenSTA carries no activity through the SRAMs' clock-to-output arcs, so the cell inputs fed by SRAM read data get no input-pin internal power. Their cells' output power is counted, and the input-pin part is below 0.1% of a cell's energy in the ASAP7 Liberty.

Results
~~~~~~~

The figures of record come from run 30 (release 1.5), the final netlists and the SPEF of its two routed layouts, the base and metal revision 1, through the power scripts that ``make signoff`` runs. The base carries the clock tree of runs 26 and 27, tree sizes chosen by their computed delay and leaves of up to 24 registers (specification, Clock tree), and 651 spare cells. On the base every spare is left, with its inputs tied, and they take 0.0006 mW at full load. Revision 1 uses 44 of them for its saturation flags.

=======  =============================  ============  ===============  ===============  ================  ==============
Load     Bench run and window           Cycles        Base (mW)        Revision 1 (mW)  Of full load      Target
=======  =============================  ============  ===============  ===============  ================  ==============
Full     ``workload``, seed 1           12,288        20.128           20.136           1.000, 1.000
Partial  ``partial``, seed 2            12,288        16.908           16.915           0.840, 0.840      at most 0.65
Idle     ``idle``, seed 10              12,288        1.325            1.330            0.066, 0.066      at most 0.15
=======  =============================  ============  ===============  ===============  ================  ==============

The idle target is met and the partial-load target is missed on both. The loaded windows carry a beat in each of their 12,288 cycles and 8,192 (full) and 8,168 (partial) fill words, and the idle window carries neither. Revision 1's power runs use its own bench, which the patch brings. Its 44 used spares take 0.0034 mW at every load, the flags' own share, and its full load is 0.008 mW above the base's, the rest of it in the loads that the flags add to clock leaves and to the nets that they tap. The eight SRAMs take an estimated 25.878 mW at full load (25.879 mW partial, 25.824 mW idle), against the 32 mW that the IR-drop analysis assumes.

The clock tree's own buffers, the breakdown unit ``clock tree``, take 3.382 mW at full load on the base of run 30, against 3.671 mW in run 24 (release 1.4), 3.723 mW in run 17 and 5.208 mW in run 13. The target for the tree's buffers is at most 3.6 mW at full load, which the base meets. In run 17 the 450 leaves took 2.513 mW of the 3.723 mW, 1.699 mW of it the switching of the registers' clock pins and the leaf wire that they drive. Leaves of up to 24 registers, 326 in all, took the tree below the target (run 27), and run 28 and run 30 built them from an empty build folder with the same figure.

Attempts at the partial-load target
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================================  ===============  =====================  =====================  ==============
Change                                              Netlist          Full (mW)              Partial (mW)           Of full load
==================================================  ===============  =====================  =====================  ==============
Per-row capture gates and a split adder tree        synthesized      16.35 to 15.89         11.55 to 11.08         0.707 to 0.697
(RTL ``f0b116d``), fixed windows
Windows found by content in the workload, partial   run 4, routed    24.19 to 23.72         17.67 to 19.75         0.730 to 0.833
and idle runs (measurement, no design change)
Bounded clock leaves as ``BUFx4`` (run 8), with     run 4 to run 8,  23.72 to 22.03         19.75 to 18.44         0.833 to 0.837
2,200 more hold buffers from the 15 ps margin       routed
Output tag counted beside stage 17 in place of the  run 13 to        22.233 to 21.620       18.564 to 18.044       0.835 to 0.835
tag carried through every stage (RTL ``4915469``,   run 14, routed
taken back)
==================================================  ===============  =====================  =====================  ==============

The first change stopped the capture rows and the outer adder tree that partial load does not use. The second row is not a change of the design. With the old windows, full load had only 12.4 of 16 taps in use, and the partial window held many masked rows, so the ratio looked better than it is. The third change took 1.7 mW off every load, 1.3 mW of it at partial load, and left the ratio where it was. The fourth took out the 17-bit tag register of stages 1 to 17, which every load paid alike. It lowered both loads by 2.8% and left the ratio at 0.835, and its layout missed shift-mode hold at a scan output, so it was taken back (``runs/run14_tag_count.rst``). Three changes of the design have now missed the target.

Run 13's breakdown shows what limits the ratio. Its cells are split below by the clock gate of their nearest register: a tap's operand and product gates, the inner and outer gates of the kernel evaluations and the window registers, and the rest.

========================================================  ==========  ============
Part, run 13                                              Full (mW)   Partial (mW)
========================================================  ==========  ============
Outer taps: operands, multipliers, products               1.365       0.113
Outer kernel evaluations and window rows                  1.116       0.375
Inner taps: operands, multipliers, products               3.375       3.784
Inner kernel evaluations and window rows                  1.314       1.311
Normalize multiply (stage 15 of both lanes)               2.317       1.378
Clock tree buffers                                        5.208       4.247
Everything else                                           7.538       7.355
Total                                                     22.233      18.564
========================================================  ==========  ============

What the outer taps use costs 2.48 mW at full load, 11% of it, and partial load stops 2.0 mW of that. A multiplier's rows switch with the set bits of its weight. At the full-load pitch the outer taps hold the tails of the kernel, whose weights are small, so their multipliers' logic takes 0.3 mW and the rest of their cost is register clocking. With the two-row kernel the inner taps carry the whole kernel and switch more than at full load (0.41 mW more). The rest of the difference between the loads comes from the normalize multiply, whose operands switch less with the two-row kernel's sums, and from the clock branches behind the stopped gates. Partial load carries the same beat rate as full load, and every position passes through the same lane back end, windows, address generator and clock tree. The ratio could reach 65% only if 35% of full-load power stopped with the outer taps, three times what they use, or if the power that every load pays fell by 11.8 mW, nearly the whole clock network (12.3 mW with the clock gates and the registers' clock pins). The candidates weighed earlier on run 4's breakdown, none of which reaches the target, are these:

=============================================================  ========================  ==============
Candidate                                                      Partial / full cut (mW)   Ratio (old windows, 0.730)
=============================================================  ========================  ==============
A partial-load gate above the 21 outer-tap clock gates         0.07 / 0                  0.727
RVT in place of LVT on every cell (leakage 0.3% of full load)  0.066 / 0.075             0.729
No hold buffers on scan paths                                  0.067 / 0.102             0.731
No tag pipeline at all                                         1.25 / 1.25               0.716
Clock leaves as ``BUFx6f``                                     1.68 / 2.04               0.722
All of these                                                   3.14 / 3.46               0.700
=============================================================  ========================  ==============

The target stays in ``signoff/pending`` with run 30's figure (0.840), as one that three changes of the design have missed. Meeting it would need an architecture whose work per output sample shrinks with the kernel. In this one every sample passes through the same lane back end, windows, address generator and clock tree at one beat a cycle, whatever the pitch.

Power breakdown
---------------

The breakdown repeats the analysis of the power ratios on the same netlist copy, SAIF files, libraries, constraints and SPEF, and takes the internal, switching and leakage power of every cell from OpenSTA. The switching power of a net is counted at the cell that drives it. Every load runs in its own OpenSTA process.

Units
~~~~~

The netlist is flat, and most logic cells carry the numbered names that synthesis gives them, so a cell's unit is found from the connections:

* A flip-flop belongs to the unit of the clock gate that clocks it, found back through the buffers and inverters of the clock tree. An ungated flip-flop belongs to the unit of its own name. Flip-flops are named after the wire that they drive, so the window registers carry the lane port name (``sample_direct``) and are placed by their gate in the window unit.
* Clock gates, macros and named cells belong to the unit of their name prefix.
* A logic cell belongs to the unit of the nearest flip-flop, clock gate or macro input in its fanout, counted in cells, and at equal distance to the first one found. Logic that drives an output port belongs to the port's unit, and logic that feeds none of these belongs to the unit of its driver.
* Cells that the flow inserted are units of their own, and the buffers among them pass a unit on to the logic behind them. Hold buffers are split by whether they lead, through further buffers, to a scan input (``SI``).

==========================  ==============================================================================
Unit                        Name prefixes
==========================  ==============================================================================
lane 0, lane 1              ``g_lane[0]``, ``g_lane[1]``
weight unit                 ``u_weight_unit``
direct, conjugate window    ``u_direct_window``, ``u_conjugate_window``
direct, conjugate bank      ``u_direct_bank``, ``capture_*_direct`` and the conjugate counterparts
direct, conjugate fill      ``u_direct_fill``, ``direct_write_*``, ``direct_half_full``, ``dfill_*`` ports
address                     ``u_address``, ``frac_*``, ``kscale``, ``offset_*``
sequencer                   ``u_sequencer``, ``release_half``
stage tags                  ``g_stage``, ``channel``, ``first_row``, ``valid``, ``g_row_used``
output stage                ``u_output``, ``out_*``
register side               ``u_config_regs``, ``u_config_sync``, ``u_core_reset``, ``hold_*``, ``commit_*``,
                            ``snapshot_*``, ``reg_*``
clock tree                  ``clkbuf_*``, ``clkload*``, ``delaybuf_*``, ``macro_clock_*``, and any other
                            cell of the clock network that is not a clock gate
hold buffers                ``hold*``
repair buffers              ``place*``, ``load_slew*``, ``wire*``, ``rebuffer*``, ``split*``
port buffers                ``input*``, ``output*``
scan lockups                ``scan_lockup*``
==========================  ==============================================================================

Classes
~~~~~~~

=============  ================================================================================================
Class          Contents
=============  ================================================================================================
clock network  dynamic power of the cells whose outputs are all in a clock network (clock tree buffers and
               clock gates, the ``Clock`` group of ``report_power``), and the internal power of the clock
               pins of the flip-flops and the lockup latch
sequential     the rest of the dynamic power of the flip-flops and the lockup latch
combinational  dynamic power of every other cell
leakage        leakage of every standard cell
=============  ================================================================================================

OpenSTA gives a flip-flop's internal power as one figure. The clock-pin share is taken as the drop in that figure when the clock pin alone is given no toggles, which removes the energy that the Liberty charges to the clock pin and keeps the output arcs, since they follow the output's own toggles. The share is therefore the Liberty's clock-pin energy at the annotated clock toggles, not a scaled estimate.

The script fails unless the cells, the classes and the units each add up to OpenSTA's total for the standard cells, the clock-network cells match the ``Clock`` group of ``report_power``, and that total lies within 0.5% of the power ratio figure in the same folder. It also fails on a missing input file and on any summary line that it cannot parse. ``make power-breakdown-fail`` gives the script a copy of the activity folder in which the full-load power ratio figure is lowered by 2%, and requires the script to stop with the message that the design total and the power ratio figure differ by more than 0.5%. On the activity of run 4 it stops with ``the design total (24.1917 mW) and the power ratio figure (23.7174 mW) differ by more than 0.5%``.

Breakdown of run 4
~~~~~~~~~~~~~~~~~~

The figures below come from run 4 (RTL ``f0b116d``), from the final netlist and SPEF of its layout build and from the SAIF files of the power ratio run on that netlist, whose windows are given under Power ratios. Power is at the typical corner (TT, 0.7 V, 25 C). The totals are those of the power ratio results for the final netlist.

===============  ==========  =====  ============  =====  =========  =====
Class            Full (mW)   Share  Partial (mW)  Share  Idle (mW)  Share
===============  ==========  =====  ============  =====  =========  =====
clock network    13.563      56.1%  10.801        61.1%  1.255      57.0%
sequential       1.332       5.5%   0.993         5.6%   0.207      9.4%
combinational    9.223       38.1%  5.789         32.8%  0.638      29.0%
leakage          0.074       0.3%   0.084         0.5%   0.104      4.7%
total            24.192      100%   17.666        100%   2.204      100%
===============  ==========  =====  ============  =====  =========  =====

=============================  ==========  ============  =========
Clock network part             Full (mW)   Partial (mW)  Idle (mW)
=============================  ==========  ============  =========
clock tree buffers (841)       6.737       5.521         1.164
clock gates (152)              0.255       0.218         0.048
register clock pins (5,630)    6.570       5.063         0.043
=============================  ==========  ============  =========

The unit figures hold every power of a unit's cells, clock pins and clock gates included. Only the clock tree's buffers form a unit of their own.

==========================  ======  ==========  =====  ============  =====
Unit                        Cells   Full (mW)   Share  Partial (mW)  Share
==========================  ======  ==========  =====  ============  =====
clock tree                  841     6.741       27.9%  5.525         31.3%
lane 0                      15,443  5.346       22.1%  3.322         18.8%
lane 1                      14,505  5.330       22.0%  3.292         18.6%
weight unit                 13,062  1.334       5.5%   0.763         4.3%
repair buffers              1,980   1.269       5.2%   1.024         5.8%
stage tags                  762     0.654       2.7%   0.652         3.7%
direct window               1,331   0.542       2.2%   0.430         2.4%
conjugate window            1,319   0.540       2.2%   0.455         2.6%
address                     2,971   0.505       2.1%   0.495         2.8%
direct bank                 1,204   0.459       1.9%   0.327         1.8%
conjugate fill              514     0.312       1.3%   0.291         1.6%
hold buffers, data paths    1,342   0.278       1.1%   0.196         1.1%
conjugate bank              1,211   0.278       1.1%   0.358         2.0%
output stage                306     0.157       0.6%   0.147         0.8%
direct fill                 217     0.153       0.6%   0.144         0.8%
hold buffers, scan paths    817     0.102       0.4%   0.067         0.4%
port buffers                421     0.099       0.4%   0.086         0.5%
register side               4,814   0.047       0.2%   0.047         0.3%
sequencer                   102     0.044       0.2%   0.044         0.2%
scan lockups                1       0.002       0.0%   0.002         0.0%
unattributed                9       0.000       0.0%   0.000         0.0%
total                       63,172  24.192      100%   17.666        100%
==========================  ======  ==========  =====  ============  =====

The nine unattributed cells are tie cells (``TIELOx1``) that no rule places, with leakage only. The clock tree is built of ``BUFx12`` cells only, and 4.09 mW of its 6.74 mW at full load is the buffers' internal power. In partial load the outer taps' operand and product registers with their multipliers take 0.09 mW of the lanes' 6.61 mW, and the weight unit's outer evaluations 0.01 mW, so the masked taps hold as designed. The idle figure carries the bench's toggles on the fill data inputs, which reach the hold and port buffers in front of the fill ports (0.45 mW and 0.18 mW) although no fill word is accepted.

SRAM power estimate
~~~~~~~~~~~~~~~~~~~

The SRAM figures come from the ``fakeram_256x128`` Liberty view, which exists at the typical corner only and is an abstract model, so they are estimates. The view charges 1.345 pJ to every rising and every falling edge on ``clk``, whether ``ce_in`` is set or not, and 0.129 mW leakage per macro. The macro clocks are tapped from the ungated tree, so the estimate hardly changes with the load. The static IR-drop analysis assumes 4 mW per SRAM.

=======  ===============  ================  =====================
Load     SRAM, 8 (mW)     Per macro (mW)    IR-drop assumption
=======  ===============  ================  =====================
Full     25.876           3.234             4 mW per SRAM, 32 mW
Partial  25.877           3.235             4 mW per SRAM, 32 mW
Idle     25.824           3.228             4 mW per SRAM, 32 mW
=======  ===============  ================  =====================

Power figures for hand-off
--------------------------

``make power-figures`` runs ``scripts/power_ratio.sh`` and then ``scripts/power_breakdown.sh`` on ``$(BUILD)/final.v`` with ``$(BUILD)/final.spef`` (``BUILD`` as in the Makefile, ``build/rebinner`` by default) and writes into ``$(BUILD)/power``, or into the folder that ``POWER_FIGURES`` names. A missed ratio target still gives the figures, while a failed run stops the target. ``figures.txt`` in that folder holds one line per load:

===================  =========================================================================
Column               Content
===================  =========================================================================
``load``             full, partial or idle
``run``              bench run and seed, as ``signoff`` names them (``test=partial,seed=2``)
``window_ns``        window of the run, as the harness reports it
``cycles``           core cycles in the window
``beats``            output beats in the window
``fills``            fill words in the window
``std_cell_mw``      standard-cell power
``of_full``          standard-cell power as a share of full load
``sram_est_mw``      SRAM power of the eight macros from the typical-only view, an estimate
``sram_assumed_mw``  SRAM power that the IR-drop analysis assumes, 4 mW per SRAM
===================  =========================================================================

The folder also holds ``breakdown.txt`` with the class, unit and SRAM tables, and ``{full,partial,idle}.instances.tsv`` with every cell's unit, clock gate, class and power.

On the final netlist and SPEF of run 4 the target gives the figures below, the same as the power ratio results above.

=======  ==========================  ======================  ======  ======  =====  =============  =======  ===============  ================
Load     Run                         Window (ns)             Cycles  Beats   Fills  Std-cell (mW)  Of full  SRAM, est. (mW)  SRAM, IR assumed
=======  ==========================  ======================  ======  ======  =====  =============  =======  ===============  ================
Full     ``test=registers,seed=4``   10,000 to 20,665.984    12,288  12,288  8,193  24.192         1.000    25.876           32 mW
Partial  ``test=partial,seed=2``     95,000 to 105,665.984   12,288  12,288  8,192  17.666         0.730    25.877           32 mW
Idle     ``test=core_reset,seed=5``  1,200 to 3,200          2,305   0       0      2.204          0.091    25.824           32 mW
=======  ==========================  ======================  ======  ======  =====  =============  =======  ===============  ================
