Rebinner integration
====================

The rebinner is delivered as one hard block, ``rebinner``, hardened flat on ASAP7 with eight ``fakeram_256x128`` macros. It takes two fill streams from the west, sends the output stream to the backprojectors on the east, and has its register port, clocks, resets and scan on the south edge. Its function, ports and registers are given in the *Rebinner specification* and the *Rebinner interface*.

The layout of record is release 1.8, all-layer revision 1 (``ID`` 32'h5242_0102). It is release 1.7's layout, rebuilt by a flow that places the pins from a committed plan instead of the pin placer (Pins), and its masks, netlist, parasitics and abstract are those of release 1.7 (runs 35 and 36). Release 1.7 was built by one ``make signoff`` in a clean clone of ``a7710cd`` with an empty build folder (run 34), which gave the layout of run 33 with the same databases, and the figures below are taken from run 33. All-layer revision 1 is a new layout from synthesis to GDS on the outline of release 1.6. Its RTL holds the per-lane saturation flags that metal revision 1 made from spare cells, and every flag flop now has a reset and is on a scan chain (*Rebinner specification*, Saturation flags, and *Rebinner interface*, Revisions). The flow is that of release 1.6, with the same floorplan, macro row, power grid, M7 reservation, planned clock tree with its macro clock lead, spare groups and routed repair. Release 1.7's pins were placed by the same script after global placement, so most of them moved along their edges against release 1.6 (Revisions), and from release 1.8 on they stay where release 1.7 put them. Sign-off gives SIGNOFF PASS on the base and on the ECO rehearsal, and every own script passes except the power ratio. The block is not signed off, because the partial-load power (78.5% of the full load against at most 65%) misses the project's own target, which is listed under Open items. Every figure is from run 33 unless its table or sentence names another run.

Hand-off views
--------------

``make handoff`` writes every view of the base from its final layout into ``build/rebinner/handoff`` (``HANDOFF_BUILD`` names another build folder). The folder holds ``contents.txt``, which names the run, the revision and its ``ID`` (all-layer 1, metal 0, 32'h5242_0102), the commit of the checkout (with its state, clean or dirty) and the last RTL commit, gives the result of the constraints check, and lists each file with its size and MD5 sum. A file that an earlier hand-off left in the folder and that ``contents.txt`` does not list is removed. The ECO rehearsal is not handed off.

========================================  ==========================================================================
File                                      Content
========================================  ==========================================================================
``rebinner.gds``                          layout, with the kit's cells as instances and the SRAMs as empty cells
``rebinner.lef``                          abstract, with the reserved M7 tracks and the M9 supply columns open
``rebinner_slow.lib``                     timing view at SS, 0.63 V, 100 C, functional mode
``rebinner_fast.lib``                     timing view at FF, 0.77 V, 0 C, functional mode
``rebinner.v``                            netlist, without fill, decap and tap cells
``rebinner.spef``                         parasitics of the final layout
``func.sdc``, ``shift.sdc``               constraints of the functional and the scan shift mode, which read the
                                          file of the corner set in ``rebinner_corner``
``func_slow.sdc``, ``func_fast.sdc``      functional constraints at SS and at FF
``shift_slow.sdc``, ``shift_fast.sdc``    scan shift constraints at SS and at FF
``rebinner_scan_chains.txt``              the 16 scan chains with their lengths, lockup latches, first and last flops
``shift_liberty.tcl``                     script that derives the shift-mode sequential Liberty from the kit's
========================================  ==========================================================================

The netlist and the GDS use ASAP7 cells of two threshold flavors, LVT and RVT, so the chip's flow must read the LEF, Liberty and GDS of both. The block holds 62,049 standard cells, of which 62,048 are LVT and one is RVT, and none is SLVT. The RVT cell is ``input4507``, the ``BUFx2`` input buffer of ``scan_in[4]``, which the routed repair swapped to mend the hold slack at ``g_lane[1].u_lane.g_tap[0].sample_8[9]`` (from 3.2 to 8.2 ps at SS).

Constraints
~~~~~~~~~~~

The SDC files read no file outside the folder. ``make handoff`` reads the block's own constraints on the final layout with its SPEF, in one OpenROAD session for each mode and corner as sign-off does, and writes them out as evaluated. Clocks, exceptions, drivers, loads, uncertainty and derates are those given under Clocks and resets and Port timing. Each port budget counts from the clock pin of one register (``-reference_pin``), the one whose arrival lies nearest the mean arrival of the block's registers at that corner. That register differs between the corners, so each mode has a file for each corner. ``func.sdc`` and ``shift.sdc`` read the file of the corner named by the Tcl variable ``rebinner_corner``, which must be set to ``slow`` or ``fast`` before they are read, and stop with an error otherwise. A tool that takes plain SDC only can read the corner files directly.

==============  =================================================  ====================================================
Run 33          ``core_clk`` budgets count from                    ``cfg_clk`` budgets count from
==============  =================================================  ====================================================
Functional, SS  ``g_lane[1].u_lane.g_tap[7].carry_9[15]$_DFF_P_``  ``u_config_regs.u_reciprocal.offset_2[4]$_DFF_P_``
Functional, FF  ``u_conjugate_fill.beat_data[76]$_DFF_P_``         ``u_config_regs.u_reciprocal.constant_2[4]$_DFF_P_``
==============  =================================================  ====================================================

``make handoff`` also runs the constraints check (``make handoff-sdc-check``). For each mode and corner, a fresh OpenSTA session reads the hand-off netlist, SPEF and SDC alone, with the Liberty of the three flavors and the SRAM's (the kit's own in the functional mode, the shift Liberty described below in the shift mode), and compares the setup and hold slack of every signal port with the slacks that the block's own constraints give on the final layout. It fails on a difference above 0.1 ps, on a port missing from either report, on any file that the SDC reads from outside the folder and on a Liberty file that it cannot read. In the shift mode it also fails when a ``scan_in`` or ``scan_out`` port has no timed setup or hold path. ``make handoff-sdc-check-fail`` shows it failing on three damaged copies of the functional SDC at SS: one reads a file that the folder does not hold, one reads the block's own ``common.tcl``, and one holds the FF file in place of the SS file. It also shows the shift check at SS failing with the kit's own sequential Liberty, which leaves all 32 scan ports without a timed path, and with the shift Liberty missing.

==========  ======  =====  =======  ==================
Run 34      Corner  Ports  Slacks   Largest difference
==========  ======  =====  =======  ==================
Functional  SS      448    896      0.0001 ps
Functional  FF      448    896      0.0001 ps
==========  ======  =====  =======  ==================

An infinite slack (no timed path) matches only an infinite slack. In the functional mode the nine constant outputs (``out_tag[0]`` and eight bits of ``reg_rdata``) have none. In the shift mode the same nine have none, and the two resets have no hold slack, because hold is cut on them. The reference registers above were written by ``flow/handoff_sdc.tcl`` on run 33's final layout. The check's figures are those of release 1.6's hand-off (run 32, metal revision 1) and have not been measured again on run 33's layout, whose hand-off is written and checked by the release build.

The shift mode must be timed with a copy of the kit's sequential Liberty (the ``SEQ`` files of the three flavors) in which the ``when`` condition is taken off one clock arc of every ``ICG`` cell. An ICG cell passes ``CLK`` to ``GCLK`` on three arcs: a rising arc without a condition, a falling arc for the open gate (``when : "(ENA) + (!ENA * SE)"``) and a falling arc for the closed gate (``when : "(!ENA * !SE)"``). OpenSTA disables an arc without a condition whenever another arc between the same pins has a condition that evaluates to 1. The shift constraints hold ``SE`` at 1, so the open gate's condition is true, the rising arc is disabled and no rising edge reaches a register behind a clock gate. With the condition taken off the open gate's falling arc, the rising arc stays in force. Sign-off reads its sequential Liberty with the same change. The functional mode reads the kit's own files, because there ``ENA`` is not constant and neither condition evaluates to 1. ``make handoff`` writes the copy into ``lib_shift`` in the build folder (``flow/shift_liberty.tcl``) and reads it in the shift sessions of both the SDC and the check. The hand-off folder does not contain the derived files, because they are copies of the kit's. It contains the script, ``shift_liberty.tcl``, and ``contents.txt`` says how to run it. The chip's flow runs it on each ``asap7sc7p5t_SEQ`` Liberty file of the corner, as ``tclsh shift_liberty.tcl KIT_FILE SHIFT_FILE``, and reads the outputs in place of the kit's files in its shift-mode sessions. The script stops with an error when the number of edited arcs differs from the number of ICG cells in the file.

The figures below are from ``make handoff-sdc-check`` on a copy of the final layout of the release 1.5 base, once with the hand-off scripts that read the kit's Liberty in both shift reports and once with the shift Liberty. A port counts when its slack is finite.

=================  ======  =======================  ======================  ==================
Release 1.5 base   Corner  Ports with setup slack   Ports with hold slack   Largest difference
=================  ======  =======================  ======================  ==================
Kit's Liberty      SS      63 of 448                61 of 448               none
Kit's Liberty      FF      63 of 448                61 of 448               none
Shift Liberty      SS      439 of 448               437 of 448              none
Shift Liberty      FF      439 of 448               437 of 448              none
=================  ======  =======================  ======================  ==================

With the kit's Liberty every ``scan_in`` and every ``scan_out`` but ``scan_out[0]`` had no timed path. With the shift Liberty the shift budgets count from the same registers as the functional ones at each corner, and these are the registers that sign-off of the release 1.5 base picked in the shift mode. The 92 outputs that have a timed path match sign-off's shift setup and hold slacks within 0.001 ps at both corners. The inputs were not compared, because sign-off's report gives the worst path of each endpoint only. These registers lie behind clock gates, so the shift files read with the kit's own Liberty leave 444 of the 448 ports without a setup slack. The functional files and slacks are the same with either set of scripts. Release 1.6's hand-off (run 32) gave the same counts with the shift Liberty. Run 33's layout has not been checked in this way.

Abstract
--------

The block's origin is the lower left corner of its die, and the abstract (class ``BLOCK``) has no offset. The abstract of run 33 has the outline, macro row, reserved M7 tracks and supply pins of release 1.6 and of run 17, and 348 of its 448 signal pins moved along their edges against release 1.6 (Pins). Release 1.8's abstract is the same file, byte for byte. The macro row lies along the north edge and the logic band below it. The core is inset by 2.16 um on every side. Only the placement R0 has been checked against the abstract.

==================  ==============================  =======================================
Quantity            Run 33                          Note
==================  ==============================  =======================================
Die                 238.896 x 162.000 um            from the origin (0, 0)
Core                2.160 to 236.736 um (x),        core utilization 52.5% routed
                    2.160 to 159.840 um (y)
Logic band          2.160 to 73.680 um (y)          below the macro row and its halo
Macro row           75.840 to 159.840 um (y)        eight macros of 16.72 x 84 um
Macro halo          2.16 um                         no standard cell inside it
==================  ==============================  =======================================

Pins
~~~~

Signal pins are 0.024 x 0.084 um rectangles on M4 at the west and east edges and on M5 at the south edge, at least two tracks (0.096 um) apart. The pins are fixed from release 1.7 on, and later revisions keep them. Release 1.7 placed them after a first pass of global placement, next to the logic that they serve. The pin plan ``flow/pin_plan.txt`` lists every signal pin with its edge, layer and shape, one a line and grouped by interface, as written from run 34's final layout by ``scripts/pin_plan.tcl``. The flow places the pins from the plan, and the floorplan check holds every placed pin to its entry. Their spans, measured from the block origin along the edge to the lower left corner of the first and the last pin, are these.

=====================  ===============================================  ======  =====  ==================
Interface              Ports                                            Edge    Layer  Span (run 33)
=====================  ===============================================  ======  =====  ==================
Direct fill stream     ``dfill_valid``, ``_ready``, ``_data``,          west    M4     y 46.800 to 70.224
                       ``_addr``, ``_half``
Conjugate fill stream  ``cfill_*``, the same                            west    M4     y 54.480 to 73.584
Output stream          ``out_valid``, ``out_ready``, ``out_data``,      east    M4     y 21.360 to 66.384
                       ``out_tag``
Register port          ``reg_*``                                        south   M5     x 69.456 to 82.704
Resets                 ``core_rst_n``, ``cfg_rst_n``                    south   M5     x 70.608, 72.240
Clocks                 ``core_clk``, ``cfg_clk``                        south   M5     x 115.536, 115.440
Scan                   ``scan_in``                                      south   M5     x 0.720 to 2.160
                       ``scan_en``, ``scan_mode``                       south   M5     x 19.920, 68.016
                       ``scan_out``                                     south   M5     x 39.120 to 40.560
=====================  ===============================================  ======  =====  ==================

The conjugate fill stream, the clocks and ``scan_in`` keep the spans of release 1.6. The top of the direct fill stream, the top of the output stream, the register port, the resets, ``scan_en``, ``scan_mode`` and ``scan_out`` have moved, and within every span but the clocks' most pins have moved along the edge with the new placement. The two fill streams share the west edge, with their bits interleaved, and both lie within the logic band, as does the output stream. The north edge has no pin.

Macros
~~~~~~

============================================  ==========  ===========
Instance                                      x (run 33)  Orientation
============================================  ==========  ===========
``u_direct_bank.u_half0_even.u_macro``        2.160       MY
``u_direct_bank.u_half1_even.u_macro``        44.084      R0
``u_direct_bank.u_half0_odd.u_macro``         60.804      MY
``u_direct_bank.u_half1_odd.u_macro``         102.728     R0
``u_conjugate_bank.u_half0_even.u_macro``     119.448     MY
``u_conjugate_bank.u_half1_even.u_macro``     161.372     R0
``u_conjugate_bank.u_half0_odd.u_macro``      178.092     MY
``u_conjugate_bank.u_half1_odd.u_macro``      220.016     R0
============================================  ==========  ===========

Every macro sits at y 75.840 um, flush with the top of the core, as in release 1.6 and run 17. Each facing pair has a channel of 25.204 um between its macros, which holds their pins and clock buffers.

Layers and obstructions
~~~~~~~~~~~~~~~~~~~~~~~

The block routes signals on M2 to M7 and its clock trees on M4 and M5. M8 and M9 carry only the power grid. The abstract obstructs the layers as follows.

===========  ==========================================  ===============================================
Layer        Block use (run 33)                          Abstract
===========  ==========================================  ===============================================
M1 to M6     rails, signals, clock trees, M5 and M6      obstructed over the whole block
             supply straps, pins on M4 and M5
M7           132.0 um of signal wire, supply pairs on    obstructed except the reserved tracks
             the two tracks between reserved ones
M8           supply straps at 16.2 um                    obstructed over the whole block
M9           supply pins                                 obstructed except the supply pin columns
===========  ==========================================  ===============================================

Free M7 tracks
~~~~~~~~~~~~~~

M7 is vertical. One track in three is kept free of every shape of the block, so that the chip level can route across the block on it from the south edge to the north edge. The obstruction leaves each reserved track open over the whole block height (0 to 162.000 um), with the M7 spacing clear on both sides of a wire of the minimum width.

=========================  ======================================
Quantity                   Run 33
=========================  ======================================
Reserved track centres     x = 0.016 + 0.192 k um, k = 0 to 1244
Reserved tracks            1,245 of 3,733
Track pitch of M7          0.064 um
Wire width, spacing        0.032 um, 0.032 um
Open column                x = 0.016 + 0.192 k ± 0.048 um
Obstructed between them    x = 0.064 + 0.192 k to 0.160 + 0.192 k um
=========================  ======================================

The positions are from the block origin. They meet the chip's M7 track grid when the block's origin lies on a multiple of the 0.064 um track pitch, since the kit's grid starts at 0.016 um in both. ``flow/abstract.tcl`` writes the abstract and then reads it back: it shows that every reserved track is free of M7 obstruction over the whole block height, and that every M7 wire, supply shape and via shape of the final layout lies under an M7 obstruction, and does the same for the M9 supply columns. It keeps the abstract only when both hold. On run 33's final layout it found 1,245 open columns, none obstructed, and 3,677 M7 shapes, none outside an obstruction, and 30 open M9 columns. ``make handoff-check-fail`` shows the check failing on two damaged copies, one with the whole block obstructed on M7 and one without M7 obstructions.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on M9.

=======  =====================================  ========================================
Pin      Stripes (run 33)                       Position from the block origin
=======  =====================================  ========================================
``VSS``  15, 1.6 um wide, y 2.151 to 159.849    x from 3.360 + 16.128 k um, k = 0 to 14
``VDD``  15, 1.6 um wide, y 2.151 to 159.849    x from 6.560 + 16.128 k um, k = 0 to 14
=======  =====================================  ========================================

The chip's M9 straps connect to the block by running over these stripes, with the same pitch, offset and width. The abstract leaves a column over each stripe, widened by the M9 spacing, free of obstruction over the whole block height, so the straps can cross the die edge from the north or south. The block's own M8 straps join its M9 stripes inside the block. M8 is obstructed over the whole block, so the chip's M8 straps must end at the block outline and feed the M9 straps outside it. No chip M9 strap of a different net may cross a stripe.

Static IR drop
~~~~~~~~~~~~~~

The sign-off measures the static drop with each net fed ideally at its 15 M9 pin stripes, at TT (0.7 V), at the power of the full-load window on the final netlist (*Power, clock gating and Vt measurement*, Full and partial load). That window is 16,814 to 27,480 ns of the sustained workload run (``test=workload``, seed 1). The block takes 79.58 mW in it, about 114 mA from each rail, of which the SRAMs take 57.95 mW, an estimate from their Liberty. That is about 7.2 mW for each SRAM, above the 4 mW per SRAM that the specification assumes.

====  ==================  ===================  =======================================
Net   Drop in the block   Limit per rail       Left for the chip above the M9 pins
====  ==================  ===================  =======================================
VDD   1.79% (12.6 mV)     2% (14.0 mV)         0.21% (1.4 mV)
VSS   1.56% (10.9 mV)     2% (14.0 mV)         0.44% (3.1 mV)
====  ==================  ===================  =======================================

The limit is shared between the levels because their drops add. The chip may therefore add at most 1.4 mV on ``VDD`` and 3.1 mV on ``VSS`` between its supply and the block's M9 pins while the block draws its full load. ``VDD`` sets the bound. Release 1.6 gave 1.85% on ``VDD`` and 1.46% on ``VSS`` at its own full-load window (run 32). The worst drop of both nets lies at buffers of the ``core_clk`` tree at the foot of the channel between the even macros of the conjugate bank, on ``VDD`` at ``clock_stage_21`` (138.9, 77.0) um and on ``VSS`` at the tap buffer ``clock_tap_core_clk_1_0_1_0`` (139.1, 77.2) um.

Power
~~~~~

The standard cells take 21.635 mW at full load, 16.990 mW with the two-row kernel (78.5%) and 1.342 mW idle (6.2%), at TT on the final netlist with its SPEF (``make power-figures``, windows and activity sources in *Power, clock gating and Vt measurement*). The full load is the window of the sustained workload run given above, at the geometry of record (``PITCH`` 1124, ``ORIGIN`` 70,912, ``SLOPE`` 0), the highest measured with the four-row kernel. On release 1.6's base the same window gives 21.563 mW, against 21.567 mW for the full-load run of that release (``test=load_point``, seed 14) at the same geometry. The two runs differ only in the random samples of their seeds. The clock tree buffers take 3.324 mW at full load. The figures include the 672 spare cells, which are all unused and take 0.0006 mW at every load. The eight SRAMs add an estimated 25.876 mW at full load (3.235 mW each) from their typical-only view. The full load of earlier releases (``PITCH`` 820) gave 20.128 mW on release 1.6's base and has not been measured on this layout.

Clocks and resets
-----------------

The block has two clocks, which are asynchronous to each other. Every crossing between them goes through a synchronizer in the block, so the chip needs no phase relation and no timing between them. In scan shift both run at 100 MHz in phase from the tester.

============  ===========  ======
Clock         Functional   Shift
============  ===========  ======
``core_clk``  868 ps       10 ns
``cfg_clk``   5.0 ns       10 ns
============  ===========  ======

Each clock pin drives only the root buffer of its tree, a ``BUFx12`` placed at the port.

===================================  ===================  ===================
Figure (run 33)                      ``core_clk``         ``cfg_clk``
===================================  ===================  ===================
Pin capacitance at SS                1.51 fF              1.46 fF
Pin capacitance at FF                1.74 fF              1.69 fF
Insertion at SS, min to max          206.5 to 309.4 ps    154.3 to 173.8 ps
Insertion at FF, min to max          130.4 to 191.5 ps    92.2 to 105.3 ps
Mean register arrival at SS          291.0 ps             170.8 ps
Mean register arrival at FF          175.0 ps             102.2 ps
Register skew at SS                  40.9 ps              12.2 ps
Register skew at FF                  32.8 ps              9.9 ps
===================================  ===================  ===================

The pin capacitances and insertion delays are those of the Liberty views. The insertion delays are the rising-edge ``min_clock_tree_path`` and ``max_clock_tree_path`` from the clock pin to the block's clocked pins, written under the functional constraints. The mean register arrival is the one at which the port budgets are placed (sign-off). The register skew is the latest less the earliest late-derated register arrival on the final layout with its extracted parasitics (``scripts/clock_tree.sh``). The register skew that the *Rebinner specification* (Clock tree) bounds at 43.4 ps is measured before the routed repair. It is 40.9 ps, the same as on the final layout, because the routed repair changed no clock cell (37.5 ps in release 1.6).

The SRAM clock pins are fed by their own branch of ``core_clk``, taken from the output of the clock root. It leads the mean register arrival by 83.5 ps at SS and 43.6 ps at FF, within the bounds of the *Rebinner specification* (Clock tree), at most 110 ps at SS and at least 43.5 ps at FF. The lead at FF is the margin of this layout that lies nearest its bound. Because the lead falls from SS to FF about as the cell delays do, the routed repair takes the branch's buffers to the SLVT flavor, a level at a time from its root, while the lead at SS is below 95 ps and neither the setup nor the hold slack of the block falls below its guard. On the filled layout the root buffer alone would have raised the lead at SS from 83.5 to 90.7 ps, but the swap was taken back at a slack guard, so the branch keeps the LVT flavor and the lead is that of the tree as built. The block was closed with a clock uncertainty of 26 ps for setup and 8 ps for hold on both clocks, in both modes, with derates of 0.95 and 1.05 on cells and wires and of 0.90 and 1.10 on the SRAMs.

Both resets are active low, asserted asynchronously and released in the block through a reset synchronizer, and both clocks must run for each reset's minimum length. The minimum lengths and the effect of a reset of one domain alone are given in the *Rebinner specification* (Clocks, resets and crossings, Minimum reset lengths and Resets of one domain) and the *Rebinner interface* (Resets).

==============  ========================================  =======================================================
Reset           Minimum length                            Asserted alone
==============  ========================================  =======================================================
``core_rst_n``  24 ``core_clk`` and 4 ``cfg_clk`` cycles  fills, chunks and the pipeline are dropped, the core's
                                                          fill error and saturation flags and parameters are
                                                          cleared and the first view waits for a new commit,
                                                          ``PARAMS_LOST`` is set and a pending commit is cleared,
                                                          the register side keeps its sets and flags
``cfg_rst_n``   6 ``cfg_clk`` cycles                      the register side is cleared, ``SATURATION``
                                                          included, and a pending commit lost, the core runs on
                                                          with its parameters and flags
==============  ========================================  =======================================================

A reset taken while either clock is stopped may lose a commit, leave the commit handshake stuck until a core reset with both clocks running, start a view on cleared parameters, or leave ``KSCALE`` and the first snapshot with old values. No port accepts or completes a transfer while the logic behind it is in reset. With cycle L the cycle of a domain's clock in which its reset input rises, the logic is in reset through cycle L + 1; after a core reset the fill readies rise in cycle L + 3, and after a configuration reset a register request that is high in cycle L + 1 or earlier is acknowledged in cycle L + 4 (interface, Resets). A read of ``SATURATION`` in the first cycle after a configuration reset returns 0, and after a core reset alone the last snapshot taken before it.

Port timing
-----------

Each budget is the delay outside the block, at the port, measured from the clock edge as it arrives at the block's registers (their mean arrival), which is how the SDC files place it. An input budget is the latest arrival after that edge, and an output budget is the time that the output must be valid before the next edge. The minimum delays are 0, so an input may change at the clock edge and an output from the edge on. The chip's clock tree must therefore balance its own registers with the block's, whose insertion delays are given above.

===============  ===============================  ==========  =====================  =================
Interface        Ports                            Clock       Functional, in / out   Shift, in / out
===============  ===============================  ==========  =====================  =================
Fill streams     ``dfill_*``, ``cfill_*``         core_clk    390 / 390 ps           3,000 / 3,000 ps
Output stream    ``out_*``                        core_clk    350 / 350 ps           3,000 / 3,000 ps
Register port    ``reg_*``                        cfg_clk     2,500 / 2,500 ps       3,000 / 3,000 ps
Scan             ``scan_in``, ``scan_out``        core_clk    260.4 / 260.4 ps       3,000 / 3,000 ps
Resets           ``core_rst_n``, ``cfg_rst_n``    own clock   at most 868 ps         at most 10 ns
===============  ===============================  ==========  =====================  =================

The resets are bounded from the port to every flop that they reach and are not checked for hold, because assertion is asynchronous and release passes a synchronizer. In the functional mode ``scan_en`` and ``scan_mode`` are held at 0, and in shift at 1.

The block's timing assumed a ``BUFx2_ASAP7_75t_L`` driving every input and a load of 5 fF on every output. The Liberty views are written without these drivers, so that the chip's own drivers and loads apply to the views' pin capacitances and output tables. The input setup and hold values of the views are single numbers, which do not follow the slew of the chip's driver. A chip driver much weaker than ``BUFx2`` or a load much above 5 fF takes from the budgets above. The views give these input pin capacitances.

==================================  ================  ================
Inputs (run 33)                     SS                FF
==================================  ================  ================
``dfill_*``, ``cfill_*``            0.91 to 2.69 fF   1.05 to 3.15 fF
``out_ready``                       0.95 fF           1.09 fF
``reg_*``                           0.73 to 1.17 fF   0.81 to 1.25 fF
``core_rst_n``, ``cfg_rst_n``       0.84, 0.75 fF     0.92, 0.83 fF
``scan_in``                         0.92 to 1.30 fF   1.06 to 1.38 fF
``scan_en``                         2.48 fF           2.94 fF
``scan_mode``                       3.72 fF           4.28 fF
==================================  ================  ================

The 14 register port inputs that the block does not read (``reg_addr[1:0]`` and ``reg_wdata[31:20]``) drive no cell and have no capacitance in the views.

Test
----

Scan is full on 16 chains, stitched after global placement so that the flops behind one clock gate follow one another. The ``cfg_clk`` flops come first, on chain 0 and the start of chain 1, and the ``core_clk`` flops after them. Every flop except the four reset synchronizer flops and the 64 spare flops is on a chain, the six flops of the saturation flags included. The chains are these.

=======  =====  ============  ============================  ===========================
Chains   Flops  ``scan_out``  Clock                         Lockup latches
=======  =====  ============  ============================  ===========================
0        351    inverted      ``cfg_clk``                   1, ahead of ``scan_out[0]``
1        352    true          ``cfg_clk`` (68 flops), then  1, after the 68th flop
                              ``core_clk`` (284 flops)
2 to 15  352    true          ``core_clk``                  0
=======  =====  ============  ============================  ===========================

=====  =====================================================  ===================================================
Chain  First flop                                             Last flop
=====  =====================================================  ===================================================
0      ``u_config_regs.u_reciprocal.constant_1[13]$_DFF_P_``  ``hold_pitch[11]$_SDFF_PP0_``
1      ``hold_pitch[2]$_SDFF_PP0_``                           ``g_lane[0].u_lane.scaled_14[21]$_DFF_P_``
2      ``g_lane[0].u_lane.scaled_14[23]$_DFF_P_``             ``g_lane[0].u_lane.g_tap[6].carry_9[25]$_DFF_P_``
3      ``g_lane[0].u_lane.g_tap[6].carry_9[20]$_DFF_P_``      ``g_lane[1].u_lane.g_tap[0].sample_8[12]$_DFF_P_``
4      ``g_lane[1].u_lane.g_tap[0].sample_8[9]$_DFF_P_``      ``conjugate_write_addr[0]$_DFF_P_``
5      ``conjugate_write_addr[4]$_DFF_P_``                    ``u_weight_unit.g_tap[2].beyond_6$_DFF_P_``
6      ``u_weight_unit.g_tap[2].inner_sum_6[9]$_DFF_P_``      ``u_conjugate_fill.beat_data[32]$_DFF_P_``
7      ``u_conjugate_fill.beat_data[29]$_DFF_P_``             ``u_address.view_origin[23]$_SDFF_PN0_``
8      ``u_address.view_origin[24]$_SDFF_PN0_``               ``u_weight_unit.g_tap[7].inner_sum_6[12]$_DFF_P_``
9      ``u_weight_unit.g_tap[7].inner_carry_6[13]$_DFF_P_``   ``capture_even_conjugate[40]$_DFF_P_``
10     ``capture_even_conjugate[33]$_DFF_P_``                 ``g_lane[0].u_lane.g_tap[1].sample_8[2]$_DFF_P_``
11     ``g_lane[0].u_lane.g_tap[1].sample_8[0]$_DFF_P_``      ``g_lane[1].u_lane.g_tap[7].carry_9[22]$_DFF_P_``
12     ``g_lane[1].u_lane.g_tap[7].sum_9[21]$_DFF_P_``        ``g_lane[1].u_lane.g_tap[6].sum_9[15]$_DFF_P_``
13     ``g_lane[1].u_lane.g_tap[6].sum_9[18]$_DFF_P_``        ``capture_odd_conjugate[75]$_DFF_P_``
14     ``capture_odd_conjugate[77]$_DFF_P_``                  ``g_lane[1].u_lane.normalize_carry_15[18]$_DFF_P_``
15     ``g_lane[1].u_lane.normalize_sum_15[19]$_DFF_P_``      ``g_lane[0].u_lane.result[3]$_SDFF_PN1_``
=====  =====================================================  ===================================================

The 5,631 scan flops are ASAP7 ``SDFH`` cells, which invert, so a chain of odd length gives ``scan_in`` back inverted at ``scan_out``. Each lockup latch is a ``DLLx1`` clocked by ``cfg_clk``, the clock of the flop that launches into it, and holds its bit for the later of the two clocks. Chain 1 passes from ``cfg_clk`` to ``core_clk`` through its latch. Chain 0 ends on a ``cfg_clk`` flop, and the shift budgets of the scan ports count from ``core_clk``, so its latch lies ahead of ``scan_out[0]``, which then changes at the falling edge of ``cfg_clk``. That output still meets the shift output budget, with 1.96 ns to spare at SS. Chains 0 and 1 start on ``cfg_clk`` flops without a latch, because ``cfg_clk`` reaches its flops earlier than the ``core_clk`` register from which the ``scan_in`` budget counts. The scan shift simulation of the final layout passes with ``cfg_clk`` in phase with ``core_clk`` and 2 ns early or late.

The flag flops stand on the chains as follows, with positions counted from ``scan_in``, the first flop being 0.

=========================================================  ============  =====  =========
Flag flops                                                 Clock         Chain  Positions
=========================================================  ============  =====  =========
``u_config_sync.saturation[0]``, ``[1]`` (sticky flags)    ``core_clk``  1      106, 107
``snapshot_saturation[0]``, ``[1]`` (core snapshot copy)   ``core_clk``  8      51, 50
``u_config_regs.saturation[0]``, ``[1]`` (``SATURATION``)  ``cfg_clk``   0      317, 316
=========================================================  ============  =====  =========

The scan simulation also captures the flags. With ``cfg_clk`` in phase, it loads a state through the chains, applies one clock of each domain with ``scan_en`` low and shifts the result out, six times. The six captures set, hold, clear and reset each flag flop, the resets being applied from the ports through ``scan_mode``, and each flag is observed at ``scan_out`` alone. All six give the flags that the RTL gives for the loaded state.

``scan_en`` selects the scan input of every flop and is the test enable of every clock gate, so all gates are open while it is high. ``scan_mode`` bypasses the reset synchronizers, so that ``core_rst_n`` and ``cfg_rst_n`` drive the flops behind them directly. It must stay at 1 through the whole test, and the tester holds both resets still through shift. Both clocks shift at 100 MHz, in phase, with the budgets of the shift column above.

In shift the constraints cut hold between the clocks on the data (``D``) pins of every flop that the other clock feeds, because shift never samples those pins. A chain flop takes its scan input, and a synchronizer first stage is read only by its second stage, which is on a chain. Scan inputs and the lockup latches keep both checks, so the scan path between the domains is timed in full. Setup between the clocks is kept everywhere.

Spare cells and metal changes
-----------------------------

The block carries spare cells for late changes in metal alone, in groups of 21 that are tied low by their own ``TIELOx1``. A group holds two ``DFFHQNx1`` flops, three ``NAND2x1``, three ``NOR2x1``, four ``INVx1``, two ``AOI21x1``, two ``OAI21x1``, an ``AO22x1`` (a 2:1 multiplexer with one of the inverters, since the library has no multiplexer cell), an ``XOR2x1`` and two ``BUFx2``. The groups are placed on a 28 um grid where they serve registers (*Rebinner specification*, Spare cells), so that a change of about 8 flops and 40 gates draws on the four groups around it. 24 groups stand on the grid in the logic band, six in the channels between the macros and two (``spare_30`` and ``spare_31``) near the east edge by the output stage. The 32 groups hold 672 cells, 1.08% of the 62,049 placed cells, and every register lies within 25 um of a group's centre, the farthest (``u_weight_unit.g_tap[2].total_sum_7[16]``) at 19.4 um. Every group is unused on this layout. The spare flops have their clock and data pins tied low, are off the scan chains and load no clock tree. A change that uses one connects its clock pin to the nearest leaf buffer of its domain, and the chains stay as listed under Test. The other spares, the tie cells and the tie nets are marked as not to be touched in the layout database. Spare cell names begin with ``spare_NN_`` (the group) and their tie nets are ``spare_NN_tie_lo``.

The map gives the centre of each group, the mean of its cells' centres, from the block origin. ``scripts/spare_cells.tcl`` reads the final layout, checks the reach of every register from the groups that have a cell left and writes the map, with each group's spread, contents and cells in use and left, to ``spare_map.txt`` in the build folder. ``make signoff`` runs it with the other own scripts.

==============  ======  ======
Group (run 33)  x (um)  y (um)
==============  ======  ======
``spare_00``    16.3    16.2
``spare_01``    16.3    44.3
``spare_02``    16.1    72.3
``spare_03``    44.2    16.2
``spare_04``    44.3    44.2
``spare_05``    44.3    72.4
``spare_06``    41.0    100.1
``spare_07``    72.3    16.1
``spare_08``    72.3    44.3
``spare_09``    72.3    72.3
``spare_10``    80.4    100.3
``spare_11``    100.2   16.1
``spare_12``    100.3   44.1
``spare_13``    100.2   72.4
``spare_14``    99.7    100.2
``spare_15``    128.3   16.1
``spare_16``    128.3   44.2
``spare_17``    128.4   72.3
``spare_18``    139.1   100.3
``spare_19``    156.4   16.2
``spare_20``    156.3   44.2
``spare_21``    156.4   72.3
``spare_22``    156.3   100.2
``spare_23``    184.4   16.2
``spare_24``    184.3   44.2
``spare_25``    184.3   72.4
``spare_26``    212.3   16.2
``spare_27``    212.3   44.3
``spare_28``    212.3   72.4
``spare_29``    212.3   100.2
``spare_30``    235.6   57.5
``spare_31``    232.1   30.9
==============  ======  ======

Bits 7:4 of the ``ID`` register are the metal revision. Each bit is a ``TIELOx1`` named ``u_config_regs.u_metal_revision.bits[N].low`` with a ``TIEHIx1`` named ``...bits[N].high`` beside it, where ``bits[0]`` is bit 4 of ``ID`` and ``bits[3]`` bit 7. Both ties and the bit's net (``u_config_regs.id_value[4]`` to ``[7]``) are marked as not to be touched. A metal revision sets bit N by moving the bit's net from the low tie's output to the high tie's output.

ECO rehearsal
~~~~~~~~~~~~~

``make eco-layout`` rehearses a metal change on a copy of the base's final layout. ``eco/rehearsal.tcl`` finds the register ``u_config_regs.shadow_origin[0]`` by name and puts the free spare buffer nearest to the three loads of its output net (``_001633_``) into that net. That is ``spare_03_buf_1``, 11.0 um from the loads. ``flow/reroute.tcl`` then routes again only the three nets that the change touched (``_001633_``, the new ``eco_rehearsal_buffered`` and the tie net ``spare_03_tie_lo``), with every other wire held, and leaves no routing violation. No cell is added, removed, moved or resized, and the GDS differs from the base's on M1 to M5 and V1 to V4 only (``scripts/mask_diff.py``). The setup slack of the loads falls from 4,707.9 to 4,673.0 ps and their hold slack rises from 22.7 to 41.0 ps, and the block's worst slacks stay those of the base. Sign-off of the rehearsal, with the base's layers, pins and outline frozen, gives SIGNOFF PASS. ``spare_03`` then has 19 of its 20 cells left and the other 31 groups all of theirs.

Revisions
~~~~~~~~~

The register map of each revision is that of the *Rebinner interface* (Registers, Revisions). Software reads ``ID`` and finds ``SATURATION`` at 0x028 when bits 15:8 are 1 or more, or when they are 0 and bits 7:4 are 1. No port, pin or timing budget differs between the revisions.

=====================  ===============  ==============================================================
Revision               ``ID``           Layout
=====================  ===============  ==============================================================
all-layer 0, metal 0   32'h5242_0002    base of releases 1.0 to 1.6, no ``SATURATION``
all-layer 0, metal 1   32'h5242_0012    releases 1.5 and 1.6: the flags made from 44 spare cells on that
                                        base, their six flops off the scan chains
all-layer 1, metal 0   32'h5242_0102    releases 1.7 and 1.8: the flags in the RTL, every flop on a chain
=====================  ===============  ==============================================================

All-layer revision 1 is a new layout on the outline of release 1.6, so the chip places it where it placed the earlier ones. Release 1.7 placed its pins by the same script after global placement, on the same edges and in the same ranges of them, and its supply pins are where they were. 348 of the 448 signal pins moved along their edge with the new placement, by 6.1 um on average and at most 17.4 um (run 33), so the chip took the new LEF. Release 1.8 is release 1.7's layout with the same masks and abstract, and it keeps the revision and ``ID``. From it on, the pins come from the pin plan (Pins), so a later all-layer revision keeps them where release 1.7 put them. Its spare groups are all unused. Metal revision numbers restart at 0 with each all-layer revision, and all-layer revision 0 gets no further metal revision. The metal path of the new base is shown by the ECO rehearsal (Spare cells and metal changes above), which changes no function and is not delivered.

Open items
----------

The following rest on estimates, miss a target or were not checked, as of run 33.

==========================  ======================================================================
Item                        State
==========================  ======================================================================
SRAM views                  ``fakeram_256x128`` has a typical-only timing view and no layout.
                            Every path through an SRAM, the SRAM power, the IR drop and the SRAMs
                            in the GDS (empty cells) are estimates or unchecked.
Partial-load power          78.5% of full load (16.990 of 21.635 mW) against at most 65%, listed
                            after four attempts and not attempted again in this release.
Static IR drop              1.79% on ``VDD`` leaves the chip 0.21% (1.4 mV) between its supply and
                            the block's M9 pins (Static IR drop), with the SRAM power an estimate.
Routed repair               mends timing, register skew and the SRAM clock lead by
                            threshold-flavor swaps, which change no wire, and routes the nets of
                            any new cells in a scratch window (``flow/reroute.tcl``). Run 33's base
                            needed one swap and no new cell, so that routing was used on this
                            layout only by the ECO rehearsal.
Shift-mode SDC              must be read with the shift Liberty, which the chip's flow derives
                            with the hand-off's ``shift_liberty.tcl`` (Constraints). Compared with
                            sign-off on the release 1.5 base, not on run 33. Input slacks not
                            compared with sign-off's.
Shift-mode timing view      none, only the functional mode has Liberty views.
Abstract placement          checked in R0 only.
==========================  ======================================================================
