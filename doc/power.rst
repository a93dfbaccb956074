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

The activity comes from a gate-level simulation of the netlist that is measured. The testbench runs unchanged under Verilator, with cell models that Yosys makes from the typical ASAP7 Liberty, the clock-gate model ``tb/models/ICGx2_ASAP7_75t_L.sv`` (which also stands for the other ICG sizes) and the SRAM model ``tb/models/fakeram_256x128.sv``. A harness around the testbench (``tests/power/activity.cpp``) writes a SAIF file of every cell pin over one window of a run, and counts the core cycles, output beats and fill words in that window. OpenSTA then reads the netlist, ``constraints/func.sdc`` and the SAIF file, and reports power at the typical corner (TT, 0.7 V, 25 C). Standard-cell power is the total less the macros. Without parasitics the loads are pin capacitances. A SPEF file can be given as the second argument.

=======  ============================  ======================  ================================
Load     Run                           Window (ns)             Content
=======  ============================  ======================  ================================
Full     ``+test=workload +seed=1``    50,000 to 60,665.984    second view, pitch 0.8 or more
Partial  ``+test=partial +seed=2``     95,000 to 105,665.984   third view, pitch 0.4 to 0.8
Idle     ``+test=core_reset +seed=5``  1,200 to 3,200          both halves full, no commit yet
=======  ============================  ======================  ================================

The loaded windows span eight chunks (12,288 cycles), so that both hold the same share of fill bursts. The testbench has no idle run of its own, so the idle window is the wait for the first commit in the core reset run. The script fails unless a loaded window carries a beat in at least 99% of its cycles, an idle window carries no beat and no fill word, and the SAIF file annotates at least 95% of the netlist's pins. A gated clock pin takes its toggles from the run and an ungated one those of its clock.

Verilator counts a toggle for each bit that is high when a SAIF file opens. The harness therefore writes a zero-length file at the same instant and subtracts its counts. OpenSTA carries no activity through the SRAMs' clock-to-output arcs, so the cell inputs fed by SRAM read data get no input-pin internal power. Their cells' output power is counted, and the input-pin part is below 0.1% of a cell's energy in the ASAP7 Liberty.

Results
~~~~~~~

The first figures come from the synthesized netlist, without parasitics.

=======  ============  ===============  ================  ==============
Load     Cycles        Std-cell (mW)    Of full load      Target
=======  ============  ===============  ================  ==============
Full     12,288        14.54            1.000
Partial  12,288        11.41            0.785             at most 0.65
Idle     2,305         0.364            0.025             at most 0.15
=======  ============  ===============  ================  ==============

On the same netlist 5,352 of 5,478 flip-flops (97.7%) are clocked through an ICG, and no cell is SLVT.
