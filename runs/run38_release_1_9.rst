Run 38: release 1.9
===================

Release 1.9 is release 1.8's layout signed off with narrower waivers. The structure check's ``[[allow]]`` entries for constant outputs and unread inputs, in the configuration part that the base and the ECO rehearsal share, named the whole ``reg_rdata`` and ``reg_wdata`` buses, and sign-off reads a bus name as every bit of the bus. They now name the bits that their reasons cover and no other:

- constant outputs: ``reg_rdata[31]``, ``[29]``, ``[27]``, ``[26]``, ``[24]``, ``[23]``, ``[21]`` and ``[20]``, the bits where ``ID``'s upper half (16'h5242) is 0, since bits 31:20 of a read word come only from ``ID`` and every other register is at most 20 bits wide; ``out_tag[0]`` as before;
- unread inputs: ``reg_wdata[31]`` to ``reg_wdata[20]``, since no writable register is wider than 20 bits; ``reg_addr[0]`` and ``reg_addr[1]`` as before.

No other entry names a bus for a reason that covers only part of it: the lockup latches, the scan ports of the inserted-logic entry and the crossing entries each name everything that their reasons cover. The build commit is ``346399c``. It changes the sign-off configuration alone, so no RTL, constraint, flow or layout input changed.

Structure check on the final layout
-----------------------------------

``signoff run signoff/rebinner.toml --only structure`` ran on run 38's final database as soon as it was written, with its own output folder. Every listed bit was found, and nothing else::

    PASS  structure    7 of 7 items passed, 25 s
            pass constant_output: 0 unlisted constant outputs
            pass unread_input: 0 unlisted unread inputs
            pass listed: 0 [[allow]] names that match no finding
            note: constant outputs that are listed: 9
            note: unread inputs that are listed: 14

Run 38
------

Run 38 is ``make signoff THREADS=8`` in a clean clone of ``346399c`` with an empty build folder, alone on the machine apart from CI for its first 17 minutes and the two ``--release`` runs below. It rebuilt release 1.8's layout: synthesis, the final DEF, the final netlist, the slow timing view and the abstract have the MD5 sums of runs 35 to 37::

    1_synth.v             1b1b2dc1cc1615fd4e357b712140e05f
    final.def             460dae8b3085ac7d3844f2d0ebf69d95
    final.v               348f3f136c6e2b5f626fa34858bf3c49
    rebinner_slow.lib     0588fcb7bb4f38db4842e284b59df8bd
    handoff/rebinner.lef  fb8c606fec97e427ed537e552a34b91d

The base's sign-off gave SIGNOFF PASS with 29 checks passed, the structure check and the record among them, at release 1.8's figures (setup +9.4 ps, hold +12.0 ps at SS and +9.1 ps at FF, ``rtl_simulation_s`` 34.5 s)::

    PASS  structure    7 of 7 items passed, 39 s
    SIGNOFF PASS rebinner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own scripts on the base ran the power figures this time, with release 1.7's figures, and fail on the partial-load ratio as before::

    full     test=workload,seed=1   16814.412-27480.396   12288  12288   8192  21.635  1.000
    partial  test=partial,seed=2    86111.192-96777.176   12288  12288   8168  16.990  0.785  at most 0.65, FAIL
    idle     test=idle,seed=10      2195.556-12861.540    12288      0      0   1.342  0.062  at most 0.15, pass

The rest of the base's own scripts passed: the floorplan check with the pin plan on the floorplan, the stitched placement and the final layout, the M7 tracks, the gated share, the Vt mix, the spare cells, the clock tree (register skew 40.9 ps at SS, macro lead 83.5 ps at SS and 43.6 ps at FF), the scan shift with the six captures of the flags, the four-state simulation of the final netlist and the abstract check. Every damaged-input case failed as it must.

The ECO rehearsal's layout changed no layer below M1 (``mask_diff: PASS, no layer below M1 differs``), and its sign-off gave SIGNOFF PASS with 30 checks passed, frozen, structure and the record among them::

    SIGNOFF PASS rebinner-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its own scripts passed but the partial-load ratio, with the base's three power figures (21.635, 16.990 and 1.342 mW), and the frozen and mask checks failed on the copy with a moved cell and the one with a new cell, as they must. ``make signoff`` therefore ends with an error, from the partial-load ratio of each layout alone, which ``signoff/pending`` lists. It took 3 h 8 min, and its largest process 11.3 GB. ``rtl_simulation_s`` was 34.5 s in the base's sign-off and 35.9 s in the rehearsal's.

Release runs
------------

``signoff run --release`` of both configurations ran on run 38's build from a second clean clone at ``1e8261e``, which adds only documents to ``346399c``, one after the other while ``make signoff`` went on, each with its own output folder::

    SIGNOFF PASS rebinner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rebinner-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base took 15.0 minutes and the rehearsal 16.6, with a largest process of 7.8 GB each. Both found the same nine listed constant outputs and fourteen listed unread inputs, and the record check passed on both. ``rtl_simulation_s`` was 30.3 s in the base's run and 37.5 s in the rehearsal's.

Both ran again, side by side, from a third clean clone at ``b97cb27``, which adds this record, the README and the run table rows, on the same build. Both gave SIGNOFF PASS again (29 and 30 passed), in 27.2 and 27.8 minutes, with a largest process of 7.7 and 7.9 GB, ``rtl_simulation_s`` 32.9 s in each, and the machine's used memory at most 29 GB in a sample every 30 seconds from their eighth minute.

CI
--

``bash .ci/run`` passed on a clean clone of ``1e8261e`` in 17.2 minutes, with an empty ``HOME`` and no other variable of the shell's environment but ``PATH``, beside the first 17 minutes of run 38.

Verdicts
--------

==================================================  ============================================================
Run                                                 Verdict
==================================================  ============================================================
``--only structure`` at ``346399c``, run 38, base   SIGNOFF PARTIAL, structure passed (7 of 7)
``make signoff``, run 38, base                      SIGNOFF PASS, 29 passed, structure and the record among them
``make signoff``, run 38, rehearsal                 SIGNOFF PASS, 30 passed, frozen, structure and the record among them
``--release`` at ``1e8261e``, run 38, base          SIGNOFF PASS, 29 passed, the record among them
``--release`` at ``1e8261e``, run 38, rehearsal     SIGNOFF PASS, 30 passed, frozen and the record among them
``--release`` at ``b97cb27``, run 38, base          SIGNOFF PASS, 29 passed, the record among them
``--release`` at ``b97cb27``, run 38, rehearsal     SIGNOFF PASS, 30 passed, frozen and the record among them
==================================================  ============================================================
