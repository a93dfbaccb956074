Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second set of cases was later worked through the plan in the same way. Each finding below gives the failing case, its severity, the fix and the test or run that covers it. Bench runs are named by their plusargs (``design.json``).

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
     - ``test=stalls``: ``out_ready`` dropped for one cycle at every pipeline phase, at the last read of a half and at a view boundary.
   * - 2
     - A view at pitch 1.5 leaves an outer weight in a gated register, and a following view at pitch 0.7 still adds it to the weight sum. After reset the register is X.
     - Serious
     - The partial-load flag travels with each position and is folded into every lane's outer tap masks, so one AND removes the tap from both sums.
     - ``test=partial``: full, partial and full views back to back with a stall in the boundary cycle, and a partial view straight after reset.
   * - 3
     - A valid flop behind its own stage's clock gate either repeats its last position or never loads.
     - Serious
     - Valid flops are ungated and enabled by NOT stall. Data banks are gated by the incoming valid AND NOT stall.
     - ``test=idle``: beat count equals positions issued and no beat follows. Four-state reset simulation.
   * - 4
     - After an odd number of commits a ``cfg_rst_n`` pulse looks like a new commit and copies cleared values into the running view.
     - Serious
     - Each domain's reset is synchronized into the other. The core ignores the request during the configuration reset and realigns its toggle without a copy.
     - ``test=cfg_reset``: configuration reset alone after odd and even commit counts, in each cycle of the handshake, in mid-view.
   * - 5
     - After a core reset with a commit pending, the next shadow write waits for a view boundary that never comes.
     - Serious
     - A commit copies the shadow set into a holding set, so every access is acknowledged in fixed time. A commit while pending is refused. A core reset clears the pending commit and sets ``PARAMS_LOST``.
     - ``test=core_reset``: core reset alone with a commit pending, and a register access in the first cycle after each reset ends.
   * - 6
     - Gating only the outer multipliers leaves partial load near 75% of full load against the 65% target.
     - Serious
     - Wider partial-load group (outer window rows, operand registers, multipliers, tree and weight-sum inputs), skipped macro reads, normalize multiply only as wide as needed.
     - Own power script on the first synthesized netlist with full, partial and idle activity runs.
   * - 7
     - At one or three lanes, row ``2k + l`` skips or repeats rows and the output port is not 32 bits.
     - Serious
     - Lane ``l`` computes row ``LANES * k + l`` and the tag carries ``LANES * k``. The RTL builds at 1 to 3 lanes, and only two lanes are signed off.
     - Synthesis at LANES 1, 2 and 3 with cell counts. The bench runs at two lanes only.
   * - 8
     - A fill ready selected by the beat's own half is a port-to-port path with about 60 ps left.
     - Minor
     - Ready is registered and depends only on the bank's next fill half.
     - Placed timing shows no input-to-output path on the fill ports. ``test=fill_errors`` sends a wrong-half beat.
   * - 9
     - Counting beats turns a duplicate beat into a stale word and a lost chunk.
     - Minor
     - A beat whose address is not the next one is discarded and flagged, and the count holds.
     - ``test=fill_errors``: duplicate and skipped addresses.
   * - 10
     - A port completes a transfer in the cycle its reset asserts.
     - Minor
     - Handshake outputs are ANDed after their last flop with the asynchronously asserted reset.
     - ``test=resets``: each reset asserted in every phase of a fill, output and register handshake.
   * - 11
     - ``KSCALE`` arrives late at a view boundary.
     - Minor
     - ``KSCALE`` is computed on the register side at commit and travels with the committed set.
     - ``test=commits``: a pitch change at every view boundary.
   * - 12
     - Power-grid shapes on M7 cover the tracks kept free for the top level.
     - Minor
     - M7 supply shapes only between reserved tracks, which are obstructed before the grid and the router run.
     - Own M7 track script on every placed database, in CI from placement.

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
     - ``test=stalls``: a position that needs both octets followed by one that needs one, with ``out_ready`` dropped at each phase.
   * - 2
     - A receiver that raises ``out_ready`` only after ``out_valid`` deadlocks, because the stall follows ``out_ready`` alone.
     - Serious
     - The stall is the registered value of ``out_valid AND NOT out_ready``. The interface states that ready may wait for valid.
     - ``test=backpressure``: a receiver that waits for valid.
   * - 3
     - At a pitch up to 0.4 the kernel half-width falls below half a row, so a fraction of 0.5 gives zero weight on every tap and a zero output although rows exist.
     - Serious
     - ``KSCALE`` is limited to 1, so the half-width is never below one row. The model does the same.
     - ``test=low_pitch``: pitches below 0.4 with fractions of 0.5.
   * - 4
     - After a core reset, a chunk can start before the host commits, and a whole view is output with cleared parameters.
     - Serious
     - The first view after a core reset waits until a committed set has been copied. Filling goes on meanwhile.
     - ``test=no_commit``: fills complete before the first commit.
   * - 5
     - A configuration reset clears the holding set while the core, which sees the reset two core cycles later, can still copy it at a view start.
     - Serious
     - The holding set and the request toggle are cleared three ``cfg_clk`` cycles after the reset asserts, with commits blocked at once. The minimum reset length includes the delay.
     - ``test=cfg_reset``: configuration reset in each phase of a pending commit at a view start.
