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

=======  ===============================================  ========================================================  ===============================
Load     Run                                              Window                                                    Geometry
=======  ===============================================  ========================================================  ===============================
Full     ``+test=workload +seed=1``                       taken beat of position 0 of chunk 12 of the first view    ``PITCH`` 1124, ``ORIGIN``
                                                          to that of chunk 20                                       70,912, ``SLOPE`` 0
Partial  ``+test=partial +seed=2``                        taken beat of position 0 of chunk 4 of the third view     ``PITCH`` 448, ``ORIGIN``
                                                          to that of chunk 12                                       30,208, ``SLOPE`` 16
Idle     ``+test=idle +seed=10``                          about 100 cycles after the last beat of the run's only    ``PITCH`` 820, ``ORIGIN``
                                                          chunk, for 12,288 cycles                                  37,376, ``SLOPE`` 16
=======  ===============================================  ========================================================  ===============================

Full load and partial load are the highest standard-cell power measured with each kernel (Full and partial load below). Both loaded windows carry random samples at one beat per cycle, with each bank filling its next half alongside the reads. The full-load run is the sign-off bench's sustained workload run, so sign-off's gate simulation, coverage and mutants run it, and sign-off takes it as its power workload over the same window (``[power]`` in ``signoff/rebinner.common.toml``), so its power and static IR drop are taken at full load as well. Up to release 1.6 the full-load run was ``test=load_point`` with seed 14 at the same geometry, outside the bench's run list. The script fails when a window never opens or never closes, when the windows differ in length, unless a loaded window carries a beat in at least 99% of its cycles and an idle window no beat and no fill word, and unless the SAIF file annotates at least 95% of the netlist's pins. A gated clock pin takes its toggles from the run and an ungated one those of its clock. The environment variable ``POWER_RUNS`` may name a file of other runs, in the same columns with the full load first, and ``make power-points`` measures those of ``tests/cases/power_points.txt`` in ``$(BUILD)/power-points``.

Up to run 4 the windows were fixed times in other runs (the first view of ``test=registers`` for full load, 12.43 of 16 taps in use, and the wait for the first commit in ``test=core_reset`` for idle). On run 4's final netlist and SPEF the content windows give full 23.715 mW, partial 19.752 mW (0.833) and idle 1.487 mW (0.063), where the fixed windows gave 24.19, 17.67 (0.730) and 2.20 mW (0.091). The partial window now keeps every inner tap busy on random data, and the full window is held to the 90% of taps that the detector allows.

Verilator counts a toggle for each bit that is high when a SAIF file opens. The harness therefore writes a zero-length file at the same instant and subtracts its counts. OpenSTA carries no activity through the SRAMs' clock-to-output arcs, so the cell inputs fed by SRAM read data get no input-pin internal power. Their cells' output power is counted, and the input-pin part is below 0.1% of a cell's energy in the ASAP7 Liberty.

Full and partial load
~~~~~~~~~~~~~~~~~~~~~

Up to run 30 full load was measured at ``PITCH`` 820 (``test=workload``, seed 1), the lowest pitch of the four-row kernel. There the kernel's half-width is 1.001 rows, so the outer taps get weight 0 at every fraction, and that window did less multiplier work than the partial-load window. Every tap on the detector still clocks its operand and product registers. At higher pitches the multipliers work more but fewer taps lie on the detector, so the geometry of highest power had to be found by measurement. Run 31 did this on the final netlist and SPEF of release 1.5's base (run 30), with the power ratio script.

The candidates were first ranked by a measure of the work that changes with the geometry, per position of the window (chunks 12 to 19, every fourth channel, both views and both lanes). Its terms are the clocked taps (taps on the detector that the kernel uses), the capture rows, the taps with a non-zero weight and the set bits of those weights. ``model/load_points.py`` computes them with the reference model's ``geometry``, ``tap_weights`` and ``tap_use``. Its coefficients come from the breakdown by role of run 30's two loaded windows (Breakdown by role below):

=====================  ==================  ==================  ===============================================
Term                   ``PITCH`` 820       ``PITCH`` 448       Coefficient
=====================  ==================  ==================  ===============================================
Clocked taps           14.42               8.00                0.183 mW each
Set bits of weights    35.88               39.38               0.069 mW each
Capture rows           9.02                6.00                0.0215 mW each
Non-zero taps          7.15                8.00                none
=====================  ==================  ==================  ===============================================

The tap roles took 5.113 mW at ``PITCH`` 820 and 4.181 mW at ``PITCH`` 448, and the two equations in clocked taps and set bits give the first two coefficients. The capture role took 0.998 and 0.933 mW, 0.065 mW for 3.02 rows. Non-zero taps carry 5.0 and 4.9 set bits each at the two geometries, so these windows cannot tell them apart from the set bits, and they get no coefficient of their own. The search took pitches from 820 in steps of 64 for the four-row kernel and from 32 to 800 in steps of 32 for the two-row kernel, eight slopes from -1,024 to 1,024, and origins every two rows from -8 to 70 rows at eight fractions, and then refined the 20 best points in pitch, slope and origin. ``runs/run31_rank_full.txt`` and ``runs/run31_rank_partial.txt`` hold the twelve best pairs of pitch and slope, each at its best origin, and the named points. Measured were ``PITCH`` 820, a middle pitch of 1024, and the two best-ranked points of each kernel, each in ``test=load_point`` with seed 14 beside the runs of record. The list is ``tests/cases/power_points.txt`` and ``make power-points`` repeats it.

==========  ====================================  ===========  ============  =====================  ==================
Kernel      Run and geometry                      Measure      Measured      Of the new full load   Of ``PITCH`` 820
                                                  (mW)         (mW)                                 (workload)
==========  ====================================  ===========  ============  =====================  ==================
Four-row    ``workload``, seed 1, 820, 37,376,    5.308        20.128        0.933                  1.000
            16
Four-row    ``load_point``, 820, 37,376, 16       5.308        20.116        0.933                  0.999
Four-row    ``load_point``, 1024, 37,376, 16      5.055        19.865        0.921                  0.987
Four-row    ``load_point``, 1148, 35,712, 0       6.875        21.542        0.999                  1.070
Four-row    ``load_point``, 1124, 70,912, 0       6.788        **21.567**    1.000                  1.071
Two-row     ``partial``, seed 2, 448, 30,208,     4.310        **16.908**    0.784                  0.840
            16
Two-row     ``load_point``, 448, 30,208, 16       4.310        16.810        0.779                  0.835
Two-row     ``load_point``, 384, 28,800, -1,024   4.387        16.798        0.779                  0.835
Two-row     ``load_point``, 352, 24,576, 16       4.383        16.390        0.760                  0.814
Idle        ``idle``, seed 10                     —            1.325         0.061                  0.066
==========  ====================================  ===========  ============  =====================  ==================

Geometries are given as ``PITCH``, ``ORIGIN`` and ``SLOPE``. Full load is therefore 21.567 mW at ``PITCH`` 1124, ``ORIGIN`` 70,912 and ``SLOPE`` 0, 7.1% above the workload's window. The two best-ranked points lie within 0.025 mW of each other, and the measure's differences between ``PITCH`` 820, 1024 and 1148 (-0.25 and +1.57 mW) came within about 0.14 mW of the measured ones (-0.25 and +1.43 mW). With ``SLOPE`` 0 every position of the view has the same row fractions, which the search chose for weights with many set bits. For the two-row kernel the measure spreads the points by 0.08 mW, and it did not rank them: ``PITCH`` 352 measured 0.42 mW below ``PITCH`` 448. The highest partial load is the partial run of record, 0.10 mW above ``load_point`` at its own geometry, whose window lies in the first view on other random samples. Partial load stays that run. This is a characterization of the workload, not a change of the design, and the netlist, SPEF and every other window are those of run 30.

Results
~~~~~~~

The figures of record come from run 33 (release 1.7, all-layer revision 1), the final netlist and the SPEF of its routed base, through the power scripts that ``make signoff`` runs. The layout is new, on release 1.6's outline, with the clock tree flow of runs 26 and 27, tree sizes chosen by their computed delay and leaves of up to 24 registers (specification, Clock tree), and 672 spare cells, all left with their inputs tied, which take 0.0006 mW at full load. Full load comes from the sustained workload run of the bench at the geometry of record.

=======  ===========================================  ============  ===============  ================  ================  ==============
Load     Bench run and window                         Cycles        Run 33 (mW)      Of full load      Release 1.6       Target
                                                                                                       (run 32, mW)
=======  ===========================================  ============  ===============  ================  ================  ==============
Full     ``workload``, seed 1, ``PITCH`` 1124,        12,288        21.635           1.000             21.567
         ``ORIGIN`` 70,912, ``SLOPE`` 0
Partial  ``partial``, seed 2                          12,288        16.990           0.785             16.908 (0.784)    at most 0.65
Idle     ``idle``, seed 10                            12,288        1.342            0.062             1.325 (0.061)     at most 0.15
=======  ===========================================  ============  ===============  ================  ================  ==============

The idle target is met and the partial-load target is missed. The loaded windows carry a beat in each of their 12,288 cycles and 8,192 (full) and 8,168 (partial) fill words, and the idle window carries neither. On release 1.6's layout the workload's window gives 21.563 mW against 21.567 mW for ``load_point`` with seed 14 at the same geometry, the full load of record of run 31, since only the random samples of the two seeds differ. The new layout takes 0.3% more at full load and 0.5% more at partial load than release 1.6's, and the ratio moves from 0.784 to 0.785. The eight SRAMs take an estimated 25.876 mW at full load (25.879 mW partial, 25.824 mW idle), against the 32 mW that the IR-drop analysis assumes.

The clock tree's own buffers, the breakdown unit ``clock tree``, take 3.324 mW at full load (run 33), against 3.312 mW on release 1.6's layout (run 32), 3.671 mW in run 24 (release 1.4), 3.723 mW in run 17 and 5.208 mW in run 13. The target for the tree's buffers is at most 3.6 mW at full load, which the new layout meets. In run 17 the 450 leaves took 2.513 mW of the 3.723 mW, 1.699 mW of it the switching of the registers' clock pins and the leaf wire that they drive. Leaves of up to 24 registers took the tree below the target (run 27), and runs 28, 30 and 33 built them from an empty build folder.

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
Full load measured where it is highest, at          run 30 to        20.128 to 21.567       16.908                 0.840 to 0.784
``PITCH`` 1124 (measurement, no design change)      run 31, routed
Four rows a position at half rate with the two-row  estimate on      21.567 to 21.67        16.908 to 15.18        0.784 to 0.70
kernel (estimate, not built)                        run 31
==================================================  ===============  =====================  =====================  ==============

The first change stopped the capture rows and the outer adder tree that partial load does not use. The second row is not a change of the design. With the old windows, full load had only 12.4 of 16 taps in use, and the partial window held many masked rows, so the ratio looked better than it is. The third change took 1.7 mW off every load, 1.3 mW of it at partial load, and left the ratio where it was. The fourth took out the 17-bit tag register of stages 1 to 17, which every load paid alike. It lowered both loads by 2.8% and left the ratio at 0.835, and its layout missed shift-mode hold at a scan output, so it was taken back (``runs/run14_tag_count.rst``). Three changes of the design have now missed the target. The fifth row measures full load where it is highest (Full and partial load), and the sixth is the study of a packed two-row mode below.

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

After run 30 three changes of the design had missed the target. Meeting it was taken to need an architecture whose work per output sample shrinks with the kernel, since every sample passed through the same lane back end, windows, address generator and clock tree at one beat a cycle, whatever the pitch. Run 31 estimated such an architecture from the breakdown by role (Study of a packed two-row mode below). The estimate misses the target, so the candidate was not built, and the target stays in ``signoff/pending`` with the figure of the measured full load (0.784), as one that four attempts have missed.

Study of a packed two-row mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the two-row kernel half of each lane's multipliers are idle. In the packed mode a lane's eight multipliers serve two output rows, four inner taps each: lane ``l`` takes rows ``r0 + l`` and ``r0 + l + LANES``, and a position covers ``2 x LANES`` rows in two issue slots. It needs rows ``n`` to ``n + 2 x LANES`` of each view, which one read per macro still gives. The per-position work runs in one cycle of two, and its clock gates close in the other. The two rows' sums share the lane's back end, the second one cycle later, so each beat still takes one sample from each lane in the same order at one beat a cycle. The weights are shared between the rows, and the masks and weight sums are kept per row.

The estimate below scales each role of run 30's partial-load breakdown by what the packed mode does to it. Partial load is the partial run of record (16.908 mW) and full load the measured one (21.567 mW). The factors were checked against the instance files, the netlist and the SAIF files of run 30, by tracing each role's registers, gates, muxes and repair buffers to what they serve and counting their clock pulses.

==========================  ============  ===========  ==============================================================================
Role                        Partial now   Packed       Basis
                            (mW)          (mW)
==========================  ============  ===========  ==============================================================================
sequencer                   0.052         0.032        the issue register clocks once a position, and only a slot bit every cycle
address generator           0.633         0.320        one position in two cycles, every register gated by the position's valid;
                                                       the idle share (0.006 mW) stays
weight unit                 1.115         0.571        one evaluation serves both rows of a position; the idle share stays
macro reads and captures    0.933         0.72         the write-data drivers (0.167 mW) follow the fill rate; a capture row costs
                                                       0.055 mW a cycle with its gate and leaf, and 6 rows a cycle become 5; reads
                                                       rise from 1.25 to 1.5 a position, so the read parts scale by 0.6
windows                     1.023         0.75         the row muxes (0.704 mW) switch once a position; 5 rows a view are clocked in
                                                       one cycle of two (80 flops a cycle against 96) and six muxes switch in one
                                                       cycle of two
tags                        1.022         0.693        stages 1 to 9 (64.6% of the role) run at half rate, stages 10 to 17 and the
                                                       ungated valid flops at the beat rate
operands, multiplier,       4.181         4.181        the same taps, weights and samples for each output sample, 8 products a cycle
product, tree input                                    either way
adder tree, weight sum,     4.832         4.922        the same work for each output sample; the waiting row's sum, weight sum and
reciprocal, normalize,                                 mask add 0.03 to 0.16 mW, taken as 0.09 mW
round, output stage
neither                     3.116         2.986        the repair buffers on per-position nets (0.31 mW) halve less their fixed part;
                                                       fill, register side, clock root and trunk, ports and hold buffers stay
total                       16.908        15.175
==========================  ============  ===========  ==============================================================================

Full load gains the wider row selects (0.10 mW) and the idle waiting row's leakage, about 21.67 mW, so the packed mode gives 15.18 of 21.67 mW, 0.70 of full load. The further savings that packing allows, the later tag stages clocked once a position, the unused row mux isolated, the products held in place of the waiting row's flops and one weight register for both rows, give 14.81 mW and 0.68 at best. The target needs 14.09 mW or less. The packed mode would also need its own search for the highest two-row load, which can only raise partial load. The weights, weight sums and reciprocals are constant along a channel with either kernel, and holding them would reach about 0.63 only if it were done with the two-row kernel alone. Done at both loads, it takes about 3.2 mW off full load as well, and the ratio rises to about 0.74. The packing logic itself, about 96 flops with their selects and a second weight sum per lane, is near 150 um2 and fits the 370 um2 that the outline leaves, so the area is not what stops it.

The other candidates do not reach the target either:

==========================================================  ==================================================================  ==========
Candidate                                                   Basis                                                               Ratio
==========================================================  ==================================================================  ==========
Packed two-row mode                                         the table above                                                     0.70
Less of what every load pays                                the ratio needs 8.25 mW off both loads; the roles that no load      at best
                                                            shares out take 3.12 mW at partial load, clock root and trunk       0.75
                                                            and fill among them
Packed mode and less of what every load pays                with packing, 3.1 mW off both loads; the cuts weighed before        about
                                                            (leakage by RVT, hold buffers off the scan paths) take under 0.2    0.70
                                                            mW
Weights from a table at the two-row kernel, which does not  a table of 1,024 fractions by two taps of 10 bits is far above      at best
depend on pitch below 0.8                                   the area left; even with the whole weight unit gone at partial      0.732
                                                            load (1.115 mW)
==========================================================  ==================================================================  ==========

No candidate or combination reaches 0.65 by estimate, so none was built. The packed mode is listed as the fourth attempt at the target and the first at the architecture. What stops it is that the work for each output sample (taps 4.18 mW and back end 4.83 mW at partial load) is more than half of partial load, and no architecture at one beat a cycle can shrink it with the kernel.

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

Roles
~~~~~

The roles class every cell by what it serves, so that a change of architecture can be estimated from what each one does per position, per tap and per output sample. ``scripts/power_roles.txt`` holds the rules, and ``BREAKDOWN_ROLES`` may name another table. A register takes the role of its clock gate, or of its own name where one gate clocks registers of two roles (stages 9, 10, 11 and 14 of a lane). Logic takes the role of the nearest register in its fanout, as for the units, so a multiplier is the logic in front of its product register. The weight unit ends in an add and clamp that feeds the lanes' operand registers directly, and that logic stays with the weight unit. A clock buffer or clock gate takes the role of the registers that it clocks when they all have one role, and is counted as clock root and trunk when they have several or it reaches a macro. Cells that the flow inserted, spare cells and the register side go to the roles of the last group by name.

=====================  ==========================================================================================
Group                  Roles
=====================  ==========================================================================================
each position          sequencer, address generator, weight unit, macro reads and captures, windows, tags (the
                       stage tags and every pipeline valid flop)
each tap               operands, multiplier, product, tree input (the per-tap masks in front of the adder tree)
each output sample     adder tree, weight sum, reciprocal, normalize, round (with saturation), output stage (with
                       the stall copies)
neither                fill, register side, core reset, clock root and trunk, ports, repair buffers, hold
                       buffers, spares, scan lockups, ties
=====================  ==========================================================================================

The breakdown also gives each tap role per tap (of 16), and writes the role of each cell into the ``role`` column of the instance files. It fails when a cell matches no rule, when a rule names a role that the table does not declare, and when the roles do not add up to the total. ``make power-breakdown-fail`` also gives it a copy of the table without the product gates' rule, and requires it to stop with 11,424 cells that match no rule.

Breakdown by role
~~~~~~~~~~~~~~~~~

The figures below come from run 31, on the final netlist and SPEF of release 1.5's base (run 30), with the windows of record (Power ratios). Power is at the typical corner (TT, 0.7 V, 25 C).

============================  ======  =========  ==========  =====  ============  =====  =========
Role                          Cells   Registers  Full (mW)   Share  Partial (mW)  Share  Idle (mW)
============================  ======  =========  ==========  =====  ============  =====  =========
sequencer                     99      22         0.052       0.2%   0.052         0.3%   0.006
address generator             3,011   241        0.642       3.0%   0.633         3.7%   0.006
weight unit                   14,121  893        2.014       9.3%   1.115         6.6%   0.026
macro reads and captures      2,451   600        0.908       4.2%   0.933         5.5%   0.024
windows                       2,652   160        1.183       5.5%   1.023         6.0%   0.005
tags                          880     385        1.021       4.7%   1.022         6.0%   0.074
**each position**             23,214  2,301      5.821       27.0%  4.779         28.3%  0.143
operands                      641     416        1.348       6.3%   0.839         5.0%   0.008
multiplier                    10,684  0          2.743       12.7%  2.044         12.1%  0.015
product                       808     736        1.591       7.4%   1.095         6.5%   0.011
tree input                    1,033   16         0.236       1.1%   0.204         1.2%   0.001
**each tap (16)**             13,166  1,168      5.918       27.4%  4.181         24.7%  0.035
adder tree                    3,655   170        1.799       8.3%   1.379         8.2%   0.006
weight sum                    820     70         0.138       0.6%   0.113         0.7%   0.001
reciprocal                    4,742   360        0.873       4.0%   0.720         4.3%   0.010
normalize                     5,910   358        3.271       15.2%  2.046         12.1%  0.011
round                         634     68         0.400       1.9%   0.383         2.3%   0.003
output stage                  314     106        0.191       0.9%   0.191         1.1%   0.019
**each output sample**        16,075  1,132      6.672       30.9%  4.832         28.6%  0.051
fill                          748     443        0.551       2.6%   0.556         3.3%   0.068
register side                 4,852   583        0.060       0.3%   0.060         0.4%   0.060
core reset                    6       2          0.003       0.0%   0.003         0.0%   0.003
clock root and trunk          83      0          1.093       5.1%   1.093         6.5%   0.952
ports                         421     0          0.105       0.5%   0.121         0.7%   0.005
repair buffers                1,969   0          1.217       5.6%   1.151         6.8%   0.006
hold buffers                  1,166   0          0.126       0.6%   0.132         0.8%   0.001
spares, scan lockups, ties    662     64         0.001       0.0%   0.001         0.0%   0.001
**neither**                   9,907   1,092      3.156       14.6%  3.116         18.4%  1.096
total                         62,362  5,693      21.567      100%   16.908        100%   1.325
============================  ======  =========  ==========  =====  ============  =====  =========

Per tap, the tap roles take 0.370 mW at full load and 0.261 mW at partial load. At partial load the outer taps' operands, multipliers and products take 0.06 mW, so the masked taps hold as designed. The work for each output sample and each tap, 9.01 mW at partial load, is what the packed two-row mode cannot shrink (Study of a packed two-row mode). At the full load of run 30's window (``PITCH`` 820) the roles were the same but for the taps and the back end: the tap roles took 5.113 mW, the output-sample roles 5.918 mW and the weight unit 2.006 mW, against 5.918, 6.672 and 2.014 mW at ``PITCH`` 1124.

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
