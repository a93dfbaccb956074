Power, clock gating and Vt measurement
======================================

Three scripts of the project measure the targets that the sign-off command does not judge. Each reads a netlist (the first two also a database), prints its figure with the input that it read, and exits with 1 when the target is missed and with 2 when an input is missing or a tool fails.

===================================================  =========================================  ==============================
Command                                              Figure                                     Target
===================================================  =========================================  ==============================
``scripts/gated_share.sh build/rebinner/1_synth.v``  flip-flops clocked through an ICG          at least 90%
``scripts/vt_mix.sh build/rebinner/5_place.odb``     SLVT cells among the standard cells        at most 25%
``scripts/power_ratio.sh build/rebinner/1_synth.v``  idle and partial-load standard-cell power  15% and 65% of full load
===================================================  =========================================  ==============================

Clock gating
------------

A flip-flop counts as gated when its clock pin is driven by an ICG cell, directly or through the buffers and inverters of the clock tree. The flip-flops are the edge-triggered cells of the standard-cell library, so the lockup latches, the clock gates themselves and the SRAM macros are not counted. The script lists the ungated flip-flops by the clock net that reaches them.

Vt mix
~~~~~~

Cells are counted by the flavor suffix of their master (``_L``, ``_SL``, ``_R``). Fill and decap cells (LEF class ``CORE SPACER``), tap cells (``CORE WELLTAP``) and the macros are not counted.

Power ratios
------------

The activity comes from a gate-level simulation of the netlist that is measured. The testbench runs unchanged under Verilator, with cell models that Yosys makes from the typical ASAP7 Liberty, the clock-gate model ``tb/models/ICGx2_ASAP7_75t_L.sv`` (which also stands for the other ICG sizes) and the SRAM model ``tb/models/fakeram_256x128.sv``. A harness around the testbench (``tests/power/activity.cpp``) writes a SAIF file of every cell pin over one window of a run, and counts the core cycles, output beats and fill words in that window. OpenSTA then reads the netlist, ``constraints/func.sdc`` and the SAIF file, and reports power at the typical corner (TT, 0.7 V, 25 C). Standard-cell power is the total less the macros. Without parasitics the loads are pin capacitances. A SPEF file can be given as the second argument. The script works in ``build/power``, or in the folder that the environment variable ``POWER_BUILD`` names, so that two measurements can run side by side.

=======  ============================  ======================  ================================
Load     Run                           Window (ns)             Content
=======  ============================  ======================  ================================
Full     ``+test=registers +seed=4``   10,000 to 20,665.984    first view, pitch 0.8 or more
Partial  ``+test=partial +seed=2``     95,000 to 105,665.984   third view, pitch 0.4 to 0.8
Idle     ``+test=core_reset +seed=5``  1,200 to 3,200          both halves full, no commit yet
=======  ============================  ======================  ================================

The loaded windows span eight chunks (12,288 cycles), so that both hold the same share of fill bursts. A loaded window is only as heavy as the taps that its positions use. The conjugate window lies about ``64 * PITCH`` rows from the direct one, so at a pitch of 0.8 or more at most about three quarters of the positions of a view can use all sixteen taps, and the share falls as the pitch rises. The full-load window is placed where the bench runs use the most taps on random data at full rate. The table gives the taps in use at stage 8, counted in an RTL simulation of the same runs.

=============================================  ================  =====================  ======================
Window                                         Taps in use       Positions, all 16      Positions, none
=============================================  ================  =====================  ======================
Full, ``registers`` 10,000 to 20,665.984       12.43 of 16       6,451 of 12,288        0
Partial, ``partial`` 95,000 to 105,665.984     6.92 of 8         (at most 8 in use)     0
``workload`` 50,000 to 60,665.984              7.34 of 16        0 of 12,288            677
=============================================  ================  =====================  ======================

The last row is the second view of the workload run. Its direct and conjugate windows are both partly off the detector, so it keeps hardly more multipliers busy than the partial-load window and is not used as the full-load reference. The testbench has no idle run of its own, so the idle window is the wait for the first commit in the core reset run. The script fails unless a loaded window carries a beat in at least 99% of its cycles, an idle window carries no beat and no fill word, and the SAIF file annotates at least 95% of the netlist's pins. A gated clock pin takes its toggles from the run and an ungated one those of its clock.

Verilator counts a toggle for each bit that is high when a SAIF file opens. The harness therefore writes a zero-length file at the same instant and subtracts its counts. OpenSTA carries no activity through the SRAMs' clock-to-output arcs, so the cell inputs fed by SRAM read data get no input-pin internal power. Their cells' output power is counted, and the input-pin part is below 0.1% of a cell's energy in the ASAP7 Liberty.

Results
~~~~~~~

The figures come from the synthesized netlist of the RTL with per-row capture gates and the split adder tree, without parasitics.

=======  ==============================  ============  ===============  ================  ==============
Load     Run and window                  Cycles        Std-cell (mW)    Of full load      Target
=======  ==============================  ============  ===============  ================  ==============
Full     ``registers``, first view       12,288        15.89            1.000
Partial  ``partial``, third view         12,288        11.08            0.697             at most 0.65
Idle     ``core_reset``, before commit   2,305         0.366            0.023             at most 0.15
=======  ==============================  ============  ===============  ================  ==============

The partial-load target is missed. Against the second view of the workload (14.38 mW) the partial load would be 0.770 of full load. On the RTL before the per-row capture gates and the split tree, the same method gives 16.35 mW full, 11.55 mW partial (0.707) and 0.366 mW idle.

Most of the partial-load power is in logic that every beat uses whatever the kernel width: the lanes' shared back end (adder tree, weight sum, reciprocal, normalize and saturate), the window multiplexers, the issue and tag pipeline and the clock gates. The four multipliers per lane that partial load leaves idle are already held by their operand gates.

On the same netlist 5,496 of 5,629 flip-flops (97.6%) are clocked through an ICG, and no cell is SLVT.

The final netlist of run 4, with the clock tree, repair buffers and the SPEF of the routed layout, gives the figures below. The clock tree's power, which every load pays alike, raises the partial-load share.

=======  ==============================  ============  ===============  ================  ==============
Load     Run and window                  Cycles        Std-cell (mW)    Of full load      Target
=======  ==============================  ============  ===============  ================  ==============
Full     ``registers``, first view       12,288        24.19            1.000
Partial  ``partial``, third view         12,288        17.67            0.730             at most 0.65
Idle     ``core_reset``, before commit   2,305         2.20             0.091             at most 0.15
=======  ==============================  ============  ===============  ================  ==============

On the final layout 5,496 of 5,629 flip-flops (97.6%) are clocked through an ICG, and no cell of 63,172 is SLVT.
