Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second set of cases was later worked through the plan in the same way. Later changes to the clock tree and the power windows, and a trial change of the output tag, were reviewed likewise. Each finding below gives the failing case, its severity, the fix and the test or run that covers it. Bench runs are named by their plusargs (``design.json``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``out_ready`` low for one cycle while a read is in flight: the capture register freezes, the macros see a cycle without ``ce_in`` and the waiting read turns to X.
     - Serious
     - The SRAM address register is its own stage and keeps ``ce_in`` and the address on the macros while stalled. A half is released when capture takes the chunk's last position.
     - ``test=backpressure`` (seeds 3 and 8): one refusal a chunk at 24 phases around the last read of a half, and refusals at view boundaries.
   * - 2
     - A view at pitch 1.5 leaves an outer weight in a gated register, and a following view at pitch 0.7 still adds it to the weight sum. After reset the register is X.
     - Serious
     - The partial-load flag travels with each position and is folded into every lane's outer tap masks, so one AND removes the tap from both sums.
     - ``test=partial``: a full view between two partial ones, with one-cycle stalls at five phases of each boundary, and a partial view straight after reset.
   * - 3
     - A valid flop behind its own stage's clock gate either repeats its last position or never loads.
     - Serious
     - Valid flops are ungated and enabled by NOT stall. Data banks are gated by the incoming valid AND NOT stall.
     - Every bench run checks ``out_valid`` in every cycle against the bench's own pipeline model, so a repeated or missing beat fails. Four-state reset simulation (``scripts/fourstate.sh``).
   * - 4
     - After an odd number of commits a ``cfg_rst_n`` pulse looks like a new commit and copies cleared values into the running view.
     - Serious
     - Each domain's reset is synchronized into the other. The core ignores the request during the configuration reset and realigns its toggle without a copy.
     - ``test=cfg_reset``: configuration reset 0 to 11 cycles after a mid-view commit, while the acknowledge returns and just before a view start.
   * - 5
     - After a core reset with a commit pending, the next shadow write waits for a view boundary that never comes.
     - Serious
     - A commit copies the shadow set into a holding set, so every access is acknowledged in fixed time. A commit while pending is refused. A core reset clears the pending commit and sets ``PARAMS_LOST``.
     - ``test=core_reset``: core reset in mid-traffic with a commit pending, with a fill beat and a register access in the first cycle after it ends.
   * - 6
     - Gating only the outer multipliers leaves partial load near 75% of full load against the 65% target.
     - Serious
     - Wider partial-load group (outer window rows, operand registers, multipliers, tree and weight-sum inputs), skipped macro reads, normalize multiply only as wide as needed.
     - ``scripts/power_ratio.sh`` on the first synthesized netlist: idle 2.5%, partial load 78.5% of full load. The partial-load target is still missed and stands in ``signoff/pending``.
   * - 7
     - At one or three lanes, row ``2k + l`` skips or repeats rows and the output port is not 32 bits.
     - Serious
     - Lane ``l`` computes row ``LANES * k + l`` and the tag carries ``LANES * k``. The RTL builds at 1 to 3 lanes, and only two lanes are signed off.
     - Synthesis at LANES 1, 2 and 3 (46,139, 62,617 and 79,700 mapped cells). The bench runs at two lanes only.
   * - 8
     - A fill ready selected by the beat's own half is a port-to-port path with about 60 ps left.
     - Minor
     - Ready is registered and depends only on the bank's next fill half.
     - ``signoff run --early`` on the placed database (constrained paths). ``test=registers`` sends wrong-half beats.
   * - 9
     - Counting beats turns a duplicate beat into a stale word and a lost chunk.
     - Minor
     - A beat whose address is not the next one is discarded and flagged, and the count holds.
     - ``test=registers``: duplicate and skipped addresses, read back through snapshots.
   * - 10
     - A port completes a transfer in the cycle its reset asserts.
     - Minor
     - Handshake outputs are ANDed after their last flop with the asynchronously asserted reset.
     - ``test=reset_min`` (seeds 7 and 9): both resets at minimum length, alone and together, from random traffic and through commit crossings.
   * - 11
     - ``KSCALE`` arrives late at a view boundary.
     - Minor
     - ``KSCALE`` is computed on the register side at commit and travels with the committed set.
     - ``test=workload``: a pitch change at every view boundary. ``test=registers``: commits racing view starts.
   * - 12
     - Power-grid shapes on M7 cover the tracks kept free for the top level.
     - Minor
     - M7 supply shapes only between reserved tracks, which are obstructed before the grid and the router run.
     - ``scripts/m7_tracks.tcl`` on the placed database, in CI.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two positions are in flight between the address register and the capture register. A stall makes the macros sample the younger position's address, so the older one loses the octet that only it needed.
     - Serious
     - While stalled, the macros are driven from a copy of the address and ``ce_in`` that they sampled last, so the waiting position is read again.
     - ``test=backpressure``: refusals at the octet changes of the window, which the run counts and requires.
   * - 2
     - A receiver that raises ``out_ready`` only after ``out_valid`` deadlocks, because the stall follows ``out_ready`` alone.
     - Serious
     - The stall is the registered value of ``out_valid AND NOT out_ready``. The interface states that ready may wait for valid.
     - ``test=backpressure``: a receiver that raises ``out_ready`` only after it sees ``out_valid``.
   * - 3
     - At a pitch up to 0.4 the kernel half-width falls below half a row, so a fraction of 0.5 gives zero weight on every tap and a zero output although rows exist.
     - Serious
     - ``KSCALE`` is limited to 1, so the half-width is never below one row. The model does the same.
     - ``test=partial``: pitch 0.297 with every fraction at 0.5 gives nonzero samples wherever rows exist.
   * - 4
     - After a core reset, a chunk can start before the host commits, and a whole view is output with cleared parameters.
     - Serious
     - The first view after a core reset waits until a committed set has been copied. Filling goes on meanwhile.
     - ``test=core_reset``: fills complete before the first commit and no beat leaves.
   * - 5
     - A configuration reset clears the holding set while the core, which sees the reset two core cycles later, can still copy it at a view start.
     - Serious
     - The holding set and the request toggle are cleared three ``cfg_clk`` cycles after the reset asserts, with commits blocked at once. The minimum reset length includes the delay.
     - ``test=cfg_reset``: configuration resets in each phase of a pending commit and just before a view start.

Review of the clock tree and the power windows
----------------------------------------------

After RTL freeze the clock tree section of the specification (leaf sizes, the SRAM clock branch and its lead bounds) and the definitions of the power windows were changed, and both were reviewed in the same way by a reviewer who had only the requirements and the two changed sections.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The lead bounds left out the 5% derates and the launching flop's own arrival. A flop at the mean arrival that drives a macro pin directly needs about 42 ps of lead at FF, not 28 ps, and the lead planned at SS (60 ps) leaves about 32 ps at FF.
     - Serious
     - The bounds are derived again with the derates (at most 110 ps at SS from the derated address decode, at least 42 ps at FF), and the tree aims for 80 ps at SS. Flops clocked before the mean get their delay from the hold repair.
     - ``scripts/clock_tree.sh`` and sign-off hold at FF, run 8
   * - 2
     - Swapping the leaves to ``BUFx4`` is not load-neutral: a leaf of 16 flops gains about 13 ps more at SS than one of 4, and a 24 fF leaf reaches 77 ps of slew at SS and 50 ps at TT.
     - Moderate
     - The tree builder's own leaf-buffer option changed only 30 of 598 leaves, so the swap stays. Skew and slew are measured after it, and the repair after the tree works on the swapped tree.
     - ``scripts/clock_tree.sh`` (skew, worst clock slew at SS, FF and TT) and sign-off clock slew at TT, run 8
   * - 3
     - The full-load window is not full: at its geometry 10% of the taps are off the detector and a quarter of the positions do not use all sixteen multipliers, although a geometry with every tap on the detector may exist at the same pitch.
     - Moderate
     - No change. A sweep of the model over every ``SLOPE`` and ``ORIGIN`` at ``PITCH`` 820 to 1024 puts at most 90.1% of the taps on the detector, since the conjugate window lies 51.25 rows from the direct one and output rows are always one row apart. The full-load window is the fullest that the detector allows, as the specification states.
     - model sweep (``geometry`` and ``tap_use`` of the reference model), specification, Stall, clock gating and isolation
   * - 4
     - If the leaf swap also took the macro branch's last buffer, a ``BUFx4`` would drive both SRAM clock pins with about 100 ps of slew at TT.
     - Minor
     - No change. The swap runs before the branch is built and takes only the tree builder's ``clkbuf_`` cells, and the branch is built of ``BUFx12`` cells named ``macro_clock_``.
     - clock tree log and final netlist, run 8
   * - 5
     - The read path's bound was given as -437 ps, where 437 ps to spare at a lead of 64.5 ps gives -372 ps.
     - Minor
     - Corrected.
     - specification, Clock tree
   * - 6
     - The idle description said that only the sequencer, the stall logic and the register side are clocked, which leaves out the ungated flops, the tree above the clock gates and the macro clock branch.
     - Minor
     - The description lists what stays clocked. The macro branch has no gate of its own, since it would need an enable from the read path, an RTL change after freeze.
     - specification, Stall, clock gating and isolation
   * - 7
     - The power measurement named no corner, parasitics or seed, and a loaded window could end at a different cycle after a stall.
     - Minor
     - The specification names TT, the routed SPEF and the runs with their seeds. The testbench fails unless a window is exactly 12,288 cycles long, and the loaded windows run without stalls.
     - ``scripts/power_ratio.sh``, run 8
   * - 8
     - The lead bounds rest on the typical-only SRAM view and were not marked as estimates.
     - Minor
     - Marked as estimates.
     - specification, Clock tree

Review of the clock tree balancing
----------------------------------

The wide-leaf split, the moves of clock gates and of port registers as first proposed, and the lead table were reviewed in the same way, by a reviewer who had only the requirements and the changed section.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A gate 55 ps late fed from a gate 28 ps late (below the 30 ps trigger) loses 27 ps of useful skew when it moves to the mean, so a path from the first gate's registers with 40 ps of slack ends at -15 ps. The move is chosen by arrival alone.
     - Serious
     - Gate moves are dropped. The first attempt of run 10 showed the case: lane 1's stage 10 gate moved 38 ps earlier while its stage 9 gate stayed, and global routing missed setup by 32.4 ps on that path, against +0.1 ps in run 9. Only port registers move now, and the setup and hold repair of the tree stage works on the moved tree.
     - global-route report of the first attempt of run 10, sign-off setup at SS, run 10
   * - 2
     - At FF the same move makes a scan link launch 16.8 ps before its capture, and with 30 ps of clock to output, 8 ps of uncertainty and 14 ps of derate it misses hold by 8.8 ps. Candidates are timed only at SS.
     - Serious
     - No change. Hold repair at SS and FF, with the 15 ps margin, runs after every move, on scan inputs too. Gate moves are dropped (finding 1).
     - sign-off hold in both modes at SS and FF, run 10
   * - 3
     - A 60 um stub with 65 ps of clock slew at SS can keep 61.5 ps at TT, since wire slew does not fall with the corner.
     - Moderate
     - The bound is 60 ps at SS, which holds at TT since slew only falls from SS to TT, and sign-off measures clock slew at TT after extraction.
     - sign-off clock slew at TT, run 10
   * - 4
     - A register moved onto a full leaf gives 17 sinks, and a gate moved onto a branch with four gates gives five. The split and the leaf sizing are not redone.
     - Moderate
     - No change for registers. A tap whose arrival falls behind by the added load is not chosen, since every candidate is timed with its load, and the moved registers are few (21 on run 8's placement), most on a new ``BUFx4`` of their own. Gate moves are dropped (finding 1).
     - clock tree log, sign-off clock slew, run 10
   * - 5
     - The lead at FF has 3 to 6 ps above its bound, and it follows the register mean, which the gate moves shift.
     - Moderate
     - The macro branch is tapped after the moves, from the mean that they leave. With gate moves dropped the register mean moves little.
     - ``scripts/clock_tree.sh``, run 10
   * - 6
     - The SS address bound of 110 ps lies below the 112.9 ps that its 50.8 ps of spare allows, and the FF bound left out the early derate on the flop's 30 ps clock to output (43.5 ps, not 42 ps).
     - Minor
     - The SS bound stays at 110 ps as a margin, now stated. The FF bound is 43.5 ps in the specification and in ``scripts/clock_tree.sh``.
     - specification, Clock tree
   * - 7
     - One split of a 100 by 20 um leaf leaves halves that still span 70 um, and the text did not say that the split repeats.
     - Minor
     - The split repeats until every part spans at most 50 um (it did in the flow), and the text says so.
     - specification, Clock tree

Review of the counted output tag
--------------------------------

A count of the output tag beside stage 17, in place of the tag register carried through every stage, was proposed to lower the power that every load pays. The changed sections of the specification (sequencing, pipeline and latency, stall and clock gating) were reviewed by a reviewer who had only the requirements and those sections. The change was built and measured in run 14 and then taken back (``runs/run14_tag_count.rst``), so the rows below that name it describe that trial, and the specification again describes the carried tag.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A core reset in mid-traffic with the output register and the skid full. If any valid bit outlived the reset, its position would step the count after the reset, and every later beat would carry the tag of the position before it, where a carried tag spoils one beat.
     - Moderate
     - The same synchronized core reset clears the counter, every stage valid bit, the output and skid valid bits and the stall copies, and the specification now says so. A per-view flag that reloads the count was weighed and not added, since no valid bit outlives the reset.
     - ``test=core_reset`` and ``test=cfg_reset``: the tag of every beat is compared, across resets in mid-traffic and the views after them.
   * - 2
     - The text did not say what restarts the sequencer. A configuration reset that restarted it without the counter would offset every later tag.
     - Minor
     - Only the core reset restarts the sequencer, and a configuration reset alone leaves sequencer and counter running, as now stated.
     - ``test=cfg_reset``.
   * - 3
     - The text said that the first row travels nowhere, while stage 3 needs the row of the position.
     - Minor
     - The text now says that the address generator takes channel and first row from the issue register into its own stages.
     - specification, Pipeline and latency
   * - 4
     - Taking gated flops and dynamic power out of every load could push the idle ratio or the gated share over its target.
     - Moderate
     - Both were measured on the new layout against their targets (idle 7.0% and gated share 97.6% in run 13), and the change was to be kept only if every target that passed still passed.
     - run 14: idle 7.2%, and sign-off failed on another check, so the change was taken back
   * - 5
     - Three views with a commit only at the second: if the view tag toggles every view and nothing else happens, the third view reads the first view's slot.
     - Moderate
     - No change to the design: without a pending commit the new view's slot takes a copy of the other slot. The text now says so.
     - ``test=three_views`` (seed 11), which passes: three whole views with one commit, taken at the start of view 1, and one-cycle stalls at five phases of the start of view 2. The tag and data of all 138,240 beats match the reference model. View 0's set would give other data in 6,360 of the 6,583 beats of view 2 that the run samples. An RTL copy in which the slot keeps its old value fails at the first beat of view 2.

Review of the planned clock tree
--------------------------------

The planned clock tree, the repair margins and the scan order (specification, Clock tree, Repair margins and Test) were reviewed by a reviewer who had only the requirements and the specification. The tree was built in run 17.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A capture gate drives the row gates of its macro. If stage buffers were added below it by the leaf count, the capture registers would lie one cell deeper than every other register.
     - High
     - None needed: the stage-buffer rule counts a gate's own leaves, and a capture gate drives only row gates, so it has none. It hangs on its tap's input and its registers lie at the same depth as the others. The text now says own leaves.
     - run 17, ``runs/run17_planned_tree.rst`` (register arrivals by gate domain)
   * - 2
     - The macro lead is built for 80 ps at SS on placement parasitics. The lead is a difference of cell delays, whose ratio from SS to FF is 0.51 to 0.56, so 80 ps at SS gives about 41 ps at FF, below the 43.5 ps bound. The feed points are a stage (about 40 ps) apart, so the lead cannot be tuned finely by the feed alone.
     - High
     - Open in the flow: the feed is still chosen at SS. Run 17 took the root's output for a lead of 68.0 ps at SS on placement parasitics, and the routed layout is judged by ``scripts/clock_tree.sh``.
     - run 17, ``scripts/clock_tree.sh``
   * - 3
     - The skew target was given as a range (43.4 ps, the latest less the earliest register) and the routed repair's window as 6.8 ps inside 10% of the period, so a layout whose registers span 80 ps passed the window and failed the target.
     - High
     - The register skew is the latest less the earliest ``core_clk`` register arrival at SS on the extracted layout. The routed repair's window stays at 80 ps, so it balances only layouts worse than release 1.2's, and the target is judged before it.
     - run 17, ``scripts/clock_survey.sh`` on the filled layout
   * - 4
     - Sizes are not monotonic in delay (``BUFx24`` is slower into 20 fF than ``BUFx16f``), steps between sizes reach 11 to 12 ps at the leaf and gate levels, and six sized levels can stack their steps to more than 43.4 ps between two registers.
     - Medium
     - Measured: the spread at the tree stage is 64.4 ps on placement parasitics in run 17. A last pass that sized the leaves against the clock's mean widened it (286 to 364 ps, run 16 trial 6) and was dropped. Moves up the trunk by the measured stage delay took the extracted skew from 62.0 to 51.9 ps (run 18). Choosing the size by its computed delay (run 26, merged after release 1.4) took the spread to 31.7 ps at the tree stage and 34.0 ps at global route, and to 45.4 ps on the extracted layout, where the routed trunk adds what the placement estimate does not see. The skew target stays missed.
     - ``runs/run16_planned_tree.rst``, ``runs/run17_planned_tree.rst``, ``runs/run18_delay_cells.rst``, ``runs/run26_skew_sizing.rst``
   * - 5
     - The 13 ps hold margin at global route equals the largest loss seen on run 13 (12.9 ps at SS), on the layout that the wire values were fitted to, which leaves no headroom for a new tree.
     - Medium
     - The routed repair raises hold to 8 ps by swaps, and to the capturing register's clock where data swaps are exhausted. The loss is measured again on run 17.
     - run 17 sign-off hold
   * - 6
     - Setup is repaired to 0 ps on the platform's wire values and hold then on the fitted values, which read setup about 27 ps better, so the hold repair can spend that margin.
     - Medium
     - The hold repair at global route inserts no cell that takes setup slack below 35 ps on the fitted values, which read setup up to 34.7 ps better than the extraction at the 1st percentile at SS (specification, Repair margins). Run 24 ended global route at +16.0 ps setup and sign-off at +15.0 ps.
     - run 24 global route and sign-off setup
   * - 7
     - A chain that starts on a ``cfg_clk`` flop without a latch is timed only if shift mode relates the two clocks.
     - Low
     - None needed: shift mode defines both clocks at the same 10 ns period from the tester in phase, and sign-off times scan_in to the first ``cfg_clk`` flop as a hold path.
     - sign-off, shift mode
   * - 8
     - With the trunk box split four times, the upper taps of ``core_clk`` fall inside the macros, 1.8 to 2.6 um from a channel edge.
     - Low
     - None: detailed placement moves them about 2 um to the nearest legal site after the balance, which changes their arms by as much.
     - run 17 tree stage

Review of the saturation flags (metal revision 1)
-------------------------------------------------

The saturation flags of metal revision 1 (interface, Metal revisions; specification, Saturation flags) were reviewed twice, each time by a reviewer who had no part in the change. The first had the requirements, the interface, the specification, the register and lane RTL, the model and the planned change, and found that the snapshot and clear rule, the stall case, the synchronous clear of flops without reset and the reachability of saturation at pitch 1.5 hold. Its four findings (1 to 4) were worked into the change before it was built. The second had the requirements, the changed interface and specification and the patch (findings 5 to 10). It found that the clear rule, the stall, each reset with the clocks running, the crossing, the two-bit clamp test over the reachable range and the spare gate forms hold.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The revision's sign-off read the frozen design: the common part of the configuration named the design file, so the bench, gate simulation, mutants and crossings would have run revision 0, and equivalence would have compared against a netlist synthesized with every revision bit low.
     - High
     - Each configuration names its own design file. The revision's names the patched copy, and its reference netlist is synthesized from that copy with the revision's own synthesis view, in which bit 0 comes from the high tie.
     - revision 1 sign-off (``rtl``, ``bench``, ``gatesim``, ``equiv``)
   * - 2
     - A flag flop on a gated leaf. Behind a lane's stage gate a sticky flag keeps its value through a core reset, and a clear taken while the lane is idle is lost. A register-side copy on the read gate's leaf captures only on reads.
     - High
     - The sticky flags take the ungated leaf of the core's fill error flags, and the copies the leaves of the snapshot gates of each side.
     - bench ``test=saturation`` (core reset and clear while the lanes are idle)
   * - 3
     - The cheap gate form against the wording. ``quotient_16[17]`` XOR ``quotient_16[15]`` flags every reachable clamp, since bits 17 and 16 are equal there, but equivalence leaves register values free, and for 18'h10000 the wording says clamped and the gate says not.
     - Medium
     - The patched RTL states the flag as the gates build it, with the range argument in the specification (Saturation flags) and in the model's tests.
     - revision 1 ``equiv``; model test of the clamp bits
   * - 4
     - A saturation in the cycle of the snapshot request cannot be placed by the bench, since the capture cycle depends on the synchronizer's phase, so a mutant that drops the kept-after-clear term survives.
     - Medium
     - The bench sweeps a clearing snapshot request across a saturating sample one core cycle at a time. Each saturation shows in that snapshot or, after the clear, in the next one. The RTL run counts the steps that hit the capture cycle with an internal check.
     - bench ``test=saturation_sweep``; ``scripts/bench_internal.sh``
   * - 5
     - The patch held no bench change, so the revision's bench failed on ``ID`` (bits 7:4 read 1) and no test read ``SATURATION``.
     - High
     - The bench change is part of the patch: ``ID`` 32'h5242_0012, the read of 0x028, and the saturation runs.
     - ``make eco-bench``
   * - 6
     - The interface said that a sample sets its flag when it enters the output register. It does so one stage earlier, when the saturation stage takes it, so a snapshot followed by a core reset can report a sample whose beat never left.
     - Low
     - The interface states the stage and the case.
     - interface, Metal revisions
   * - 7
     - A configuration reset while a snapshot with the clear is in flight: the core clears its flags and the register side drops the snapshot, so the flags set before the request are lost. The fill error flags behave the same.
     - Low
     - None in the design. The interface lists the case under Concurrent requests.
     - interface, Concurrent requests
   * - 8
     - A reset taken with a clock stopped: each reset acts only at an edge of its own clock, so the stopped domain changes its acknowledge toggle after the other side has left its view of the reset. A commit can be lost and the commit handshake stuck until a core reset with both clocks running, a view can start on cleared parameters, and ``KSCALE`` and the first snapshot can keep old values (with an odd number of earlier snapshots, ``SATURATION``, ``VIEWS`` and ``FILL_ERRORS`` read the stale core copy).
     - Low
     - None in the design: both clocks must run for each reset's minimum length. The interface states that rule and what a reset with a stopped clock may cost.
     - interface, Resets
   * - 9
     - Revision 1 is not full scan: its six flops are spare flops without a scan input, and the Test section named only the reset synchronizer flops as off the chains.
     - Low
     - None possible in metal. The Test section and the hazards of the metal change name the six flops and the logic that scan does not observe.
     - ``scripts/scan_shift.sh`` on revision 1
   * - 10
     - A build with a third lane would drop lane 2's flag, since ``SATURATION`` has two bits.
     - Low
     - None: two lanes are planned and signed off. The specification says so.
     - specification, Saturation flags

Review of the full load and the packed two-row mode
---------------------------------------------------

The measurement of full load and an architecture for the partial-load target, a packed two-row mode that puts four output rows in each position at half the issue rate with the two-row kernel, were reviewed before any work by a reviewer who had the requirements, the specification, the power notes, the interface and the reference model. Short runs of the model confirmed that every outer weight is 0 at ``PITCH`` 820, the tap counts per position, that a packed position needs rows ``n`` to ``n + 2 x LANES`` (at most seven, one read per macro), that its rows share their weights, that ``96 / (2 x LANES)`` is whole for one to three lanes, and that the beat order, one beat a cycle and 46,080 cycles a view hold if issue counts slots. The estimate of the packed mode missed the target, so the mode was not built (power notes, Study of a packed two-row mode). Findings 2 to 5 concern the mode as it would have been built, and the rows say what stands in its place. The estimate was then reviewed by a second reviewer with no part in it, who had the requirements, the power notes, the RTL, the specification and run 30's instance, netlist and SAIF files, and who traced each role's registers, muxes and repair buffers (findings 6 to 10). It found the address generator, the weight unit, the taps, the back end, the clock root and trunk, the full-load side and the arithmetic of the tables sound.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Full load ranked by multiplier work alone. ``PITCH`` 1536 ranks first by taps with a non-zero weight, but it has 10.7 taps on the detector against 14.4 at 820, and every tap on the detector clocks its registers whatever its weight. Nothing showed that any pitch draws more power than 820.
     - High
     - Full load is the highest measured power with the four-row kernel, and partial load the highest with the two-row kernel (specification, Power). Geometries are ranked by a measure calibrated from the breakdown by role (clocked taps, capture rows, set bits of the weights), and ``PITCH`` 820, 1024 and the two best-ranked points of each kernel are measured. The bench gains ``test=load_point``, the full-load scenario at a geometry given as plusargs, whose window is found by content, and ``test=workload`` calls the same steps with the same random draws and figures.
     - run 31, gate-level power at nine points on one layout (power notes, Full and partial load)
   * - 2
     - View cycles and latency were measured at full load only. A sequencer that loses one slot at each chunk boundary gives 46,110 cycles at partial load, which no beat check and no power window would catch.
     - High
     - ``test=partial`` checks that every complete view takes 46,080 cycles less its stall cycles, at the two-row kernel and across each change of kernel, and reports ``view_cycles_partial``, ``view_cycles_change`` and ``latency_cycles_partial``. A copy of the bench that expects one cycle more fails. An RTL copy that drops a slot at each chunk boundary is caught earlier, by the bench's beat check at the first boundary. Without the packed mode each position has one beat, so there is no second beat to time.
     - bench ``test=partial`` (46,080 and 18 cycles)
   * - 3
     - A new layout would fail the outline goal. The core is sized from the netlist at 52%, release 1.5's die is 38,701.2 um2 against a goal of 38,702 um2, and a few more cells round the width up one site to 38,709.9 um2.
     - High
     - The die stays at release 1.5's outline, with starting utilization up to the floorplan check's 53%. The packed mode was budgeted at about 150 um2 against the 370 um2 that this leaves. It was not built, so the layout keeps release 1.5's netlist and outline.
     - floorplan check and sign-off's die area goal, run 32
   * - 4
     - The ECO path and the one-run release would break once the flags moved into the RTL, since ``eco/saturation.patch`` could no longer apply and the ECO rehearsal no longer existed.
     - High
     - The flags stay a metal revision of release 1.5's base, since the packed mode was not built. ``make signoff`` applies the patch and signs off revision 1 with its own configuration, as before. The README lists the configurations that ``--record`` and ``--release`` cover.
     - CI (``eco-bench``), run 32 (``make signoff``, ``make eco-faults``)
   * - 5
     - An all-layer ID of ``32'h5242_0102`` would show metal revision 0, which on release 1.5's base means no ``SATURATION`` register.
     - High
     - No all-layer revision was made, so the IDs stay ``32'h5242_0002`` (base) and ``32'h5242_0012`` (revision 1), and the interface is unchanged.
     - bench ``check_id`` on both, run 32
   * - 6
     - The estimate took the windows as the samples that they deliver (1.12 mW packed). The role is the window registers and their row muxes, and the muxes (0.70 mW) switch once a position, so packing halves most of it.
     - Medium
     - Windows 0.75 mW packed. The estimate moves from 0.715 to 0.70, still above 0.65.
     - run 31 estimate (power notes, Study of a packed two-row mode)
   * - 7
     - The macro reads and captures were halved too far (0.51 mW). The write-data drivers follow the fill rate, a capture row costs 0.055 mW a cycle with its gate and leaf and not 0.0215 mW, and reads rise from 1.25 to 1.5 a position.
     - Medium
     - 0.72 mW packed.
     - run 31 estimate
   * - 8
     - The repair buffers' best case assumed that half of them serve per-position nets. Traced, 0.54 mW serve the fill write path and 0.31 mW per-position nets.
     - Low
     - 0.13 mW off the repair buffers. The sequencer, tags, weight unit and address generator were set closer (0.032, 0.693, 0.571 and 0.320 mW).
     - run 31 estimate
   * - 9
     - Holding the weights, weight sums and reciprocals along a channel would reach about 0.63 if done with the two-row kernel only, which would keep a saving away from full load to pass the ratio.
     - Low
     - Not a candidate. Done at both loads it takes about 3.2 mW off full load as well, and the ratio rises to about 0.74.
     - power notes, Study of a packed two-row mode
   * - 10
     - A packed design would have its own highest two-row geometry, which the estimate on today's partial run does not cover and which can only raise partial load.
     - Low
     - Stated with the estimate. It does not change the outcome, since the estimate already misses.
     - power notes, Study of a packed two-row mode

Review of all-layer revision 1
------------------------------

All-layer revision 1 takes the saturation flags of metal revision 1 into the RTL, with a reset and a scan chain for every flag flop, and gives ``ID`` an all-layer revision field (32'h5242_0102). The changed specification and interface were reviewed before the RTL was written, by a reviewer who had no part in them and had the requirements, the specification, the interface, the model and the diff. The reviewer ran each case in a register-level simulation of ``config_regs`` and ``config_sync`` with the flags. It found that these hold: the ID and the rule for ``SATURATION`` on the three IDs, the core reset alone in mid-traffic (sticky flags clear at the first edge, no sample from before the reset sets a flag after it, the first read after the reset returns the last snapshot), the configuration reset alone (the register-side flags clear, the first read returns 0, the core keeps its flags), a clear in the same cycle as a new clamp (reported and kept), scan control and observation of all six flops, and the agreement of the two clamp forms over the reachable range.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The metal revision 1 build would break. With the flags in the RTL every RTL hunk of ``eco/saturation.patch`` is refused as already applied, so ``make eco-source``, CI, ``make signoff`` and the one-run release would fail.
     - High
     - Metal revision 1 is no longer built from this tree. Its patch and script stay with release 1.6, which builds it from its own tag. The ECO rehearsal comes back on the new base, with its faulty copies, and is signed off with ``signoff/rebinner-eco.toml``.
     - CI; ``make signoff`` of run 34 (rehearsal sign-off and ``make eco-faults``)
   * - 2
     - A stale read after a configuration reset. Lane 0 clamps and a snapshot returns, then a configuration reset clears ``SATURATION``, a ``SNAPSHOT`` is written, and a core reset falls before the core captures. The core reset returns the acknowledge toggle to 0, the register side takes that as the acknowledge of the pending snapshot and loads the core's copies, so 0x028 reads 1, a value from before the configuration reset. ``VIEWS`` and ``FILL_ERRORS`` did the same in every earlier release.
     - Medium
     - The core's snapshot copies of all three registers are cleared while the core sees the configuration reset (specification, Resets and crossing). A capture cannot happen in those cycles, and the register side drops every acknowledge while it is in reset.
     - bench ``test=saturation``, case of a snapshot pending when a core reset starts after a configuration reset, stepped across the request
   * - 3
     - The outcome of a snapshot that meets a core reset was not stated. A write during the core reset is dropped without a status bit, and a pending snapshot may return this capture or the earlier copy depending on the clock phase.
     - Medium
     - The interface lists both cases under Concurrent requests. The outcome of a pending snapshot is order free, with the three registers always from one capture.
     - bench ``test=core_reset`` (sweep of the core reset across a pending snapshot, and a write during the core reset)
   * - 4
     - The core copy of the flags had no reset, against the requirement that every flag flop has one. It reads unknown after power-up until the first snapshot, and it causes the stale read of finding 2.
     - Medium
     - The copy is cleared while the core sees the configuration reset (finding 2). No capture can be torn by it, because no capture is made in those cycles.
     - bench ``test=saturation``; four-state simulation of the final netlist
   * - 5
     - The rule for ``SATURATION`` reads "bits 7:4 are 1" on all-layer revision 0, so a later metal revision of that base would read as having no ``SATURATION``.
     - Low
     - The interface states that all-layer revision 0 gets no further metal revision.
     - bench ``check_id``
   * - 6
     - The revisions table said that metal revision 1's flag flops have no reset, while the text said that the flags behave alike at each reset. They are cleared through their data logic.
     - Low
     - The table says so.
     - interface, Revisions
   * - 7
     - Metal revision 1 was named as release 1.6's, though release 1.5 first built it, and the renamed sections left references to "Metal revisions" and "Hazards of the metal change" in the integration notes, this review and the README.
     - Low
     - Releases 1.5 and 1.6 are named, and the references follow the new section names.
     - the documents of release 1.7

The review of the release 1.6 job covered this revision in its findings 3 to 5 (rows 3 to 5 of the review of the full load and the packed two-row mode), and the review of the release 1.6 build added findings R1 to R4. They are covered as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - No.
     - Failing case
     - Fix
     - Covered by
   * - 3
     - A new layout sized from the netlist at 52% would round its width up one site and exceed the die area goal of 38,702 um2.
     - The floorplan takes the outline of release 1.6 as given (234.576 x 157.68 um core, 238.896 x 162.0 um die) and fails above 53% utilization.
     - floorplan check and sign-off's die area goal, run 34
   * - 4
     - The ECO path and the one-run release break once the flags are in the RTL.
     - As finding 1 above.
     - CI; ``make signoff`` of run 34
   * - 5
     - An ID of 32'h5242_0102 shows metal revision 0, which on release 1.5's base means no ``SATURATION``.
     - Bits 15:8 hold the all-layer revision, metal revision numbers restart at each all-layer revision, and the interface and the integration notes say from both fields when ``SATURATION`` exists and list the three IDs.
     - bench ``check_id`` and the reads of 0x028 on the new base, run 34
   * - R1
     - The delivered design of release 1.6, metal revision 1, is not full scan.
     - All-layer revision 1 puts every flag flop on a chain, and it is the delivered design.
     - ``scripts/scan_shift.sh`` with the scan capture of the flags, run 34
   * - R2
     - The full-load activity came from ``test=load_point``, which is not in the bench's run list, so sign-off's gate simulation, coverage and mutants never ran it.
     - The sustained workload run takes the full-load geometry of record and is the full-load run of the power scripts and of sign-off's power.
     - sign-off's bench, gate simulation and power on the new base, run 34
   * - R3
     - The IR drop on ``VDD`` at the full-load window is 1.85% of 2%.
     - The new layout is held to 2% at that window, and the integration notes give the margin.
     - sign-off's IR drop, run 34
   * - R4
     - Metal revision 1's flag flops have no reset.
     - As R1, with the resets of the specification (Saturation flags).
     - bench ``test=saturation`` reset cases

The testbench stays unlocked for this revision, and each change to it is one of these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Reason
   * - The saturation cases of metal revision 1: the model's clamp test in the reference package, the flag tracking at the saturation stage, the reads of 0x028 in every snapshot and in ``test=registers``, ``test=saturation`` and ``test=saturation_sweep`` with their runs, and the internal check of the clear in the capture cycle
     - metal revision 1's bench cases
   * - ``ID`` 32'h5242_0102, checked field by field
     - the new ID
   * - ``test=workload`` at ``PITCH`` 1124, ``ORIGIN`` 70,912, ``SLOPE`` 0, and ``test=idle`` on its own constants with the old values
     - the workload geometry (R2)
   * - In ``test=saturation``: a core reset alone in mid-traffic with both flags set, also with a clamping sample held at the saturation stage, a configuration reset alone in mid-traffic, each followed by a read of 0x028 in the first cycle after the reset and a snapshot, and a core reset stepped across a snapshot pending after a configuration reset
     - new cases that the change needs (findings 2 and 4)
   * - In ``test=core_reset``: ``SNAPSHOT`` written during a core reset, with and without the clear, and a sweep of the core reset in steps of a core cycle across a pending snapshot with distinct ``VIEWS``, ``FILL_ERRORS`` and ``SATURATION``, each step held to the outcomes of the interface; the reset tasks take an optional fixed delay, and the run's time-out rose from 120 to 200 us; the internal checks match each step's outcome at the ports with a capture inside the core
     - new cases that the change needs (finding 3)

Review of release 1.7
---------------------

Release 1.7's build was read as a whole: the RTL and testbench changes, the run records of runs 33 and 34, the README, the pending row and the layout picture. No flow was run for the review. The release 1.8 job that followed changes no RTL and no mask, so its plan was not reviewed again. Findings R5 to R8 were closed before the testbench was locked for the power recovery of all-layer revision 2, and R9 waits for the next new layout.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5
     - The pin placer runs after global placement on every build, so any new layout moves the pins. Release 1.7 moved 348 of the 448 signal pins, by up to 17.4 um, and the chip had to route to the new abstract. A block that the chip has placed and routed to keeps its pins.
     - Serious
     - The pin plan (``flow/pin_plan.txt``) holds release 1.7's pins, written once from run 34's final layout by ``scripts/pin_plan.tcl``. The floorplan and global placement place the pins from it, and the pin placer and its region constraints have left the flow (specification, Floorplan).
     - floorplan check in CI on the floorplan and the stitched placement, seen failing on a plan with ``out_data[0]`` moved by one M4 track, and the floorplan stage seen failing on a plan without ``out_valid`` and with an entry for no port (``make check-scripts-fail``); runs 35 and 36, which rebuilt release 1.7's layout with the same masks and abstract
   * - R6
     - The expected all-layer and metal revisions were constants of the testbench. The power job must lock the bench before it starts, and its new all-layer revision would then fail the locked bench's ``ID`` check.
     - Serious
     - The bench takes the expected fields from the bench defines ``EXPECTED_ALL_LAYER_REVISION`` and ``EXPECTED_METAL_REVISION`` of ``design.json``, and the four-state simulation takes them from the same place. A bench built without them fails every run at its start (specification, Test).
     - every bench run's ``ID`` check; ``make bench-internal`` builds the bench without the defines and sees its idle run fail; a copy with metal revision 1 fails ``test=workload`` on the ``ID`` metal field
   * - R7
     - The power job will hold the weights, weight sums and reciprocals along a channel. A held weight that is stale gives wrong samples only at a channel's first position, at the first position of a view after new parameters, after a stall at a channel boundary, or after a reset, and a locked bench that misses one of these cannot be mended later.
     - Serious
     - Eight faulty copies of the present RTL, patches under ``tests/cases/``, each turn off the weight unit's load at one of these points, so that the position takes the previous position's weights, weight sum and reciprocal. Each fails the sign-off bench (table below). ``partial`` gained a second view with new two-row parameters, and ``cfg_reset`` a configuration reset between two chunks on fixed parameters.
     - ``make bench-faults`` in CI, which builds the sign-off bench alone on each copy and on the RTL itself, and fails unless the RTL passes every run and each copy fails the run listed in ``tests/cases/stale_weights_catches.txt``
   * - R8
     - The three listed weaknesses of release 1.7's bench: the core reset sweep told this capture from the kept values by ``VIEWS`` only in its first steps, the outcome "the core's copy of an earlier capture" never occurred, and the flags were matched to the model through its formula alone.
     - Minor
     - ``FILL_ERRORS`` and ``SATURATION`` tell the two outcomes apart at every step, and a step now fails on any other value. ``VIEWS`` still does so only in steps 0 to 5, because a differing ``VIEWS`` would need a whole view in each step (about 2 s of simulation a step). The core's copy always equals the registers, so that outcome is the kept values, and the interface now lists two outcomes with the reason (Concurrent requests), which replaces the outcome of finding 3 of the review of all-layer revision 1. A second sweep starts each step with the acknowledge toggle high, so the register side does load the core's copy. ``tests/cases/saturation_vectors.py`` writes eight model vectors at 32,767 and 32,768 and at -32,768 and -32,769 in each lane, which ``test=saturation`` checks sample by sample and flag by flag.
     - ``test=core_reset`` (both sweeps; a copy whose snapshot copy also loads on a fill error fails the second); ``test=saturation`` (copies with the flag set at 32,767 or -32,769 and with the clamp moved by one fail on a named vector)
   * - R9
     - Release 1.7's nearest margins are thin: the macro clock lead at FF is 43.6 ps against at least 43.5 ps, and setup slack is +9.4 ps.
     - Minor
     - No layout change in release 1.8, which has release 1.7's masks. The next new layout states its margins and restores the margin of the macro clock lead.
     - ``scripts/clock_tree.sh`` and sign-off on the next new layout

The faulty copies of finding R7 are caught by these runs. A copy counts as caught when a run ends without ``BENCH PASS``.

====================================  ==========================================================  ============================================
Copy (``tests/cases/``)               Weights kept at                                             Runs that fail
====================================  ==========================================================  ============================================
``stale_weights_channel_first``       the first position of a channel that is not the first of    every run but ``saturation`` and
                                      a view and not stalled (``SLOPE`` and ``PITCH`` not 0)      ``saturation_sweep``; listed ``three_views``
``stale_weights_channel_stall``       the first position of a channel that waited in a stall of   ``backpressure``, both ``reset_min`` runs;
                                      the output ready at the weight unit's load                  listed ``backpressure``
``stale_weights_view_four_row``       the first position of a view on new parameters, four-row    ``workload``
                                      kernel before and after
``stale_weights_view_two_row``        the same, two-row kernel before and after                   ``partial`` (its new second view)
``stale_weights_view_four_to_two``    the same, four-row kernel to two-row                        ``partial``, ``backpressure``, ``registers``
``stale_weights_view_two_to_four``    the same, two-row kernel to four-row                        ``partial``, ``three_views``
``stale_weights_core_reset``          the first position after a core reset in mid-traffic        ``core_reset``, ``partial``, ``cfg_reset``,
                                                                                                  both ``reset_min`` runs, ``saturation``
``stale_weights_cfg_reset``           the first position after a configuration reset alone        ``cfg_reset`` (its new case), ``reset_min``
                                                                                                  seed 9
====================================  ==========================================================  ============================================

Every point is reached with settings that the interface allows. Stale weights show only in output rows 0 and 1 of a channel, and only where those rows fall on the detector, so the new cases put row 0 on the detector. The stall copy is caught through the random stalls of ``backpressure`` and ``reset_min``, and a held design that missed a load at a later stage (the lanes' weight registers, the weight sum or the reciprocal) would be caught only when a random stall fell there. The four-row copy is caught by the workload run alone and the two-row copy by ``partial`` alone.

The testbench is locked from release 1.8 on: ``tb/``, ``tests/cases/position_vectors.hex`` and ``tests/cases/saturation_vectors.hex`` stay as they are at release 1.8's build commit, and the revision fields reach the bench from ``design.json``. The changes of this release to the bench are these.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change
     - Reason
   * - The expected ``ID`` revision fields from the bench defines, with a failure at the start of every run when they are missing; the four-state bench takes the same defines in place of its ``+metal_revision`` argument and last revision constant
     - R6
   * - In ``partial``: the view after the core reset runs to its end, and a second view on newly committed two-row parameters follows, with row 0 on the detector; the run's time-out rose from 130 to 180 us
     - R7
   * - In ``cfg_reset``: a core reset, a commit of fixed parameters (``SLOPE`` 300, ``PITCH`` 1500), one chunk, a configuration reset with the pipeline idle, and the next chunk
     - R7
   * - In ``core_reset``: each sweep step is held to this capture or the kept values alone, and a second sweep of six steps starts each step after a completed snapshot, with the acknowledge toggle high
     - R8
   * - In ``saturation``: the eight model vectors at the clamp bounds first, each in a chunk of its own, with a clearing snapshot after each; the run's time-out rose from 80 to 100 us
     - R8

Surviving mutants
-----------------

The mutant check of ``signoff`` was run with its default draw and with seeds 2 and 3. The mutants below survive every bench run. None of them changes a port in any run that keeps to the interface specification, so no bench test at the ports can catch them. The sign-off bench may not reach inside the design, so the two whose behaviour the specification states (the skipped macro reads and the view counter's gate enable) are caught by an RTL-only checker that is bound into the bench, and the rest have no test.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no port shows it
   * - Bit 13 of ``level[1]`` held at 1 in the last level of the stage 6 adder of conjugate tap 3 (``weight_unit``, ``g_tap[7]``)
     - The weight changes only for kernel arguments 56 to 63 and 120 to 127. An outer tap that is not masked has a distance of at least 1025 and a ``KSCALE`` of at least 819 (``PITCH`` 4095), so its argument is never below 204. In partial load its product is forced to zero and the argument is beyond the kernel.
   * - Bit 3 of ``level[1] & level[2]`` held at 0 in the second level of the stage 7 adder of direct tap 3 (``weight_unit``, ``g_tap[3]``)
     - The pair loses 16 (1/64 of a weight LSB) at 26 arguments. None of them carries into bit 10 of the total, so every weight is unchanged.
   * - Bit 4 of ``total_carry_7`` held at 0 in conjugate tap 1 (``weight_unit``, ``g_tap[5]``)
     - No argument from 0 to 1023 gives a different weight.
   * - Bit 7 of ``level[0] ^ level[1]`` held at 1 in the ``KSCALE`` product (``config_regs``, ``u_scale_product``)
     - ``KSCALE`` reads the same at all 4,096 values of ``PITCH``.
   * - A window row counted in the other octet, or a read enable or sampled read enable held at 1 (``window_plan``, ``view_bank``)
     - Each adds macro reads, or capture loads of rows that no unmasked tap selects. A row that a tap needs is still read and captured in the position's own cycle, and a read half never meets a fill write, so every output is unchanged. ``scripts/bench_internal.sh`` binds a checker into the bench on RTL, which compares every macro's ``ce_in`` with the rows that the position's unmasked taps need, and fails on the octet mutant and on a dropped read.
   * - Bit 3 of ``quotient_16`` inverted in the lower clamp test of lane 0's saturation flag (``lane``, ``saturated``)
     - An equivalent mutant. -32768 is a multiple of 16, so inverting bit 3 moves the quotient by 8 within its aligned block of 16 and never across -32768, and the test ``quotient_16 < -32768`` gives the same result for every value. It survives all-layer revision 1's bench (run 33).
   * - Output of the snapshot request synchronizer inverted (``config_sync``)
     - The core copies the synchronized request into ``snapshot_seen`` while either reset is asserted, so after any reset both toggles agree again and captures happen at the same edges. Only a run with no reset at all could show it.
   * - Reset value of ``snapshot_toggle`` inverted (``config_regs``)
     - The toggle takes its reset value in the third ``cfg_clk`` cycle of a configuration reset. The core sees that reset for at least six ``cfg_clk`` cycles at the minimum length, and realigns ``snapshot_seen`` meanwhile. A reset shorter than the minimum would be needed.
   * - Enable of the view counter's clock gate held at 1 (``config_sync``)
     - The counter loads ``views + view_done``, which is its own value while ``view_done`` is low. This costs power only. The RTL checker of ``scripts/bench_internal.sh`` requires the gate's enable to be low except at a view end, and fails on this mutant.

The weight-unit cases were checked by evaluating the adder structure at all 1,024 arguments, and by simulating the weight unit with each fault next to a clean copy at every reachable ``KSCALE`` and every fraction. The ``KSCALE`` case was checked by reading ``KSCALE`` at every ``PITCH`` on the mutated netlist.
