# Rebinner

The rebinner is the helical z-filter of a CT reconstruction accelerator. It takes projection data that has been rebinned in-plane to parallel geometry, reads the detector rows around each output position in the direct view and in the conjugate view half a rotation away, weights them with a slice-sensitivity kernel scaled by the helical pitch, and sends two normalized 16-bit samples a cycle to the backprojectors. It is hardened flat on ASAP7 at 1.152 GHz (868 ps) with eight `fakeram_256x128` view-buffer macros, fine-grained clock gating and operand isolation.

![routed layout of run 17](runs/final.png)

The routed layout of run 17, metal M2 to M7: the macro row along the north edge under the power grid, and the logic band below. `make routed-picture` gives the file from a built layout.

**The block is not signed off**, because project targets are missed, although the sign-off command passes. Release 1.3 is the layout of run 17, built by `make signoff` from an empty build folder with the planned clock tree, in which sign-off gives SIGNOFF PASS with every check passed and every own script passes but the power ratio. The missed targets stay in `signoff/pending` with their figures and causes:

- partial-load power, 83.9% of full load against at most 65%, which three changes of the design have missed and which needs a change of the architecture;
- register skew of `core_clk` at SS before the routed repair, 62.0 ps against at most 43.4 ps (51.9 ps with the flow after the release, run 18);
- clock tree buffer power at full load, 3.723 mW against at most 3.6 mW;
- hold buffers, 1,992 against at most 1,500, which the flow after the release meets (1,116, run 18).

The RTL is frozen at commit `f0b116d` (see the specification, RTL freeze).

## Release 1.3

| | |
|---|---|
| Commit | `234b2c7`, on which `signoff run --release` ran, and the next commit, which adds only this verdict to the README, is tagged `v1.3`; the layout was built from `6c853a8` with the routed repair of `7e5c9c8`, and the commits between change documents and the sign-off record |
| Run | run 17, `make signoff THREADS=12` in a clean clone of `6c853a8` with an empty build folder, stopped during its own scripts; the routed repair and the stages after it were redone at `7e5c9c8`, and `make signoff` again at `32f4a3c` (every stage kept its stamp) ran sign-off and the own scripts (`runs/run17_planned_tree.rst`) |
| Verdict | first sign-off at `6c853a8`: SIGNOFF FAIL on the record alone (28 passed, cell area 8,111.1 against 8,308.6 um2); `signoff run --record` after the routed repair: SIGNOFF PASS (28 passed); `make signoff` at `32f4a3c`: SIGNOFF PASS (29 passed, record 19 of 19); `signoff run --release` at `234b2c7`: SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults) |
| Changed from run 13 | a clock tree built to one depth from each port, with an H-tree trunk, gates at the centre of their leaves, leaves sized to their load and the tree balanced by sizing (545 tree buffers against 877, no delay buffers); scan chains ordered by clock gate (gate changes between neighbours 1,674 to 148) with a lockup latch ahead of `scan_out[0]`; hold repair at global route on wire values fitted to the extraction, 13 ps margin; the routed repair takes the macro clock branch to SLVT to keep the lead at FF (7 cells) |
| Open | partial-load power (83.9%), register skew (62.0 ps), clock tree buffer power (3.723 mW), hold buffers (1,992); the routing of the repair's buffer part, which this run did not need |

Release 1.2 (run 13, commit `d1e2d8a`, tagged `v1.2`) gave SIGNOFF PASS with `--record` and `--release`, and is replaced by release 1.3. Release 1.1 (run 11, commit `2423a66`, tagged `v1.1`) gave SIGNOFF PASS and missed the register skew at SS (94.7 ps). Release 1.0 (run 8, commit `41b7ee0`, tagged `v1.0`) gave SIGNOFF FAIL on slack, clocks and record.

## Targets and results

Figures are from run 17 unless the source says otherwise.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack at least 0 at 868 ps | +5.9 ps | sign-off, run 17 |
| Hold at SS and FF, functional mode | slack at least 0 | +12.6 ps at SS, +5.4 ps at FF | sign-off, run 17 |
| Shift mode at 100 MHz | setup and hold met | setup +1.95 ns, hold +5.4 ps | sign-off, run 17 |
| Clock slew at TT | at most 60 ps | 39.4 ps | sign-off, run 17 |
| Port skew at port registers | at most 43.4 ps | 15.4 ps | sign-off, run 17 |
| DRC, LVS, routing | no marker, no open or short | 0, pass, 0 | sign-off, run 17 |
| Static IR drop | at most 2% per rail | 1.59% on the worse rail | sign-off, run 17 |
| Equivalence, gate simulation, crossings | pass | pass | sign-off, run 17 |
| Throughput | 46,080 cycles a view | 46,080 | bench `test=workload`, run 17 |
| Latency | at most 22 cycles | 18 | bench `test=workload`, run 17 |
| Coverage | 90% lines and branches | 99.7% lines, 98.6% branches | sign-off, run 17 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | sign-off, run 17 |
| Cells | about 50,000 placed | 62,708 placed, 61,395 synthesized | sign-off, run 17 |
| Outline | 1.5:1 at 52%, die at most 38,702 um2 | core 234.58 x 157.68 um (1.488:1), die 238.90 x 162.00 um (38,701 um2) | sign-off and floorplan check, run 17 |
| Utilization | 52% at the floorplan | 52.0% at the floorplan, 52.6% routed with repair buffers | `scripts/check_floorplan.tcl`, run 17 |
| M7 use | at most two-thirds of tracks | 3.6% with shapes, one track in three reserved | `scripts/m7_tracks.tcl`, run 17 |
| Flops behind clock gates | at least 90% | 97.6% | `scripts/gated_share.sh`, run 17 |
| SLVT share | at most 25% | 0.01% (7 SLVT, 1 RVT, the rest LVT) | `scripts/vt_mix.sh`, run 17 |
| Idle power | at most 15% of full load | 6.4% (1.332 of 20.693 mW) | `make power-figures`, run 17 |
| Partial-load power | at most 65% of full load | 83.9% (17.356 of 20.693 mW, missed) | `make power-figures`, run 17 |
| SRAM power, estimate | 4 mW per SRAM assumed for IR drop | 3.23 mW per SRAM from the typical-only view | `make power-figures`, run 17 |
| Macro clock lead | at most 110 ps at SS, at least 43.5 ps at FF | 97.4 ps at SS, 47.9 ps at FF | `scripts/clock_tree.sh`, run 17 |
| Register skew, final layout | at most 10% of the period | 62.0 ps at SS, 49.5 ps at TT, 45.9 ps at FF | `scripts/clock_tree.sh`, run 17 |
| Register skew before the routed repair | at most 5% of the period (43.4 ps) | 62.0 ps at SS (missed; run 13 94.7 ps) | `scripts/clock_survey.sh` on the filled layout, run 17 |
| Clock tree buffer power | at most 3.6 mW at full load | 3.723 mW (missed; run 13 5.208 mW) | `make power-figures`, breakdown unit clock tree, run 17 |
| Hold buffers | at most 1,500 | 1,992 (missed; run 13 4,031) | flow reports, run 17 |
| Scan shift, 16 chains | every chain shifts, lengths within one flop | pass, 16 chains of 351 to 352 flops, 5,625 in all, two lockup latches | `scripts/scan_shift.sh`, run 17 |
| Four-state reset | no unknown control output | pass on RTL and on the final netlist | `scripts/fourstate.sh`, run 17 |

## Closed and open

Run 13's survey (`runs/run13_clock_survey.rst`) found that 78.7 ps of its 94.7 ps register skew came from the delay chains that balanced the ungated tree against the gated branches, and that of its 4,031 hold buffers 1,550 served paths within the 15 ps margin, 1,192 scan paths across gate domains and 909 port budgets. Its parasitic correlation (`runs/run13_rc_correlation.rst`) found that the global-route estimate read hold 18.6 ps better at SS than the extraction, because global routes are 30% longer than the routed wires and the platform's unit capacitance is high, and fitted wire values that leave a 13 ps margin. The clock tree is now built to a plan (specification, Clock tree): run 16 judged it in eight trials at the tree and at global route (`runs/run16_planned_tree.rst`), and run 17 built it from an empty build folder. The tree has no delay buffer, the skew at SS fell from 94.7 to 62.0 ps, the tree buffers from 877 to 545 and their power from 5.208 to 3.723 mW, the hold buffers from 4,031 to 1,992, and detailed routing from 72 to 26 minutes. The macro lead fell to 40.9 ps at FF on the routed layout, below its bound, and the routed repair now keeps it by the SLVT flavor of the macro branch.

Three of the figures asked of the tree are missed in release 1.3, each after its first attempt on a routed layout. After the release, two changes were merged (`765ec6a`): hold repair with the library's delay cells, and moves up the trunk by the measured stage delay. Run 18 routed them on run 17's placement, and `make signoff` gave SIGNOFF PASS (29 passed, record 19 of 19) with setup +18.1 ps and hold +11.4 ps, 1,116 hold buffers, which meets that target, and a register skew of 51.9 ps at SS before the routed repair, which misses its target after the second attempt (`runs/run18_delay_cells.rst`). Run 18 is not built from an empty build folder and is not a release. Its tree's buffers take 3.700 mW at full load, still above 3.6 mW. A third change for that figure, leaves of up to 24 registers (340 leaves against 450), was judged at the tree and at global route only, since its run was stopped in detailed routing. The partial-load power stays missed. The design review table (`doc/design_review.rst`) holds the findings of the review of the planned tree, of which two stay open, and of the earlier reviews. Misses that swaps cannot mend still get new cells and routing in a new router session, which has not converged on this block (`runs/run14_tag_count.rst`).

## Use

The test command is

    make ci

which `.ci/run` calls. It checks the generated coefficient tables against the model and runs the model's own tests, runs `signoff run --only lock,design,bench,coverage,mutants`, runs the RTL-only bench checks, takes the flow through global placement and scan stitching, holds the placed database to the floorplan and scan targets and the M7 reservation, runs the four-state reset simulation and `signoff run --early` on the placed database, and shows each own check failing once on a damaged input.

`make signoff` rebuilds the block from synthesis to GDS, the timing views and the hand-off views, runs the whole `signoff run signoff/rebinner.toml`, and then the project's own scripts on the final layout: floorplan and scan targets, M7 tracks, clock-gated share, Vt mix, the power figures with idle and partial-load ratios, clock skew, insertion and macro lead, the scan shift simulation, the four-state simulation of the final netlist, the abstract check, and the damaged-input runs of each. Run 17 took 69 minutes on 12 threads to the timing and hand-off views, 26 of them in detailed routing, then 21 minutes of sign-off and 23 minutes of own scripts. The stages are `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `global-route`, `route`, `eco` (the routed repair, which fill precedes), `final`, `gds` and `views`, and `make stage-NAME BUILD=...` runs one stage alone on the databases already in a build folder. Outputs go to `build/`, which may be a link to a cache folder.

`make handoff` writes the hand-off views into `build/rebinner/handoff`: GDS, the LEF abstract with the reserved M7 tracks open, Liberty at SS and FF (written one corner a session and without input drivers), netlist, SPEF, the SDC of each mode, the scan chain list and `contents.txt` with the run, the commit and each file's MD5 sum. `make power-figures` writes the idle, partial-load and full-load figures with their activity sources into `build/rebinner/power`. SRAM power and every path through an SRAM rest on the typical-only `fakeram_256x128` view and are estimates. `doc/integration.rst` is the reference for the chip team.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, GNU make, jq and Python 3 with NumPy. The ASAP7 platform and the flow's GDS merge script are read from `$FLOW_HOME`.

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | specification with floorplan and clock tree, interface, design review, power measurement, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rebinner_tables_pkg.sv` is generated by `model/gen_tables.py` |
| `model/` | bit-exact reference model and the table generator |
| `tb/` | top-level testbench and its reference package; `tb/models/` holds simulation models of the macro and the clock gate |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their settings |
| `scripts/` | own checks: floorplan, M7 tracks, clock gating, Vt mix, power ratios and breakdown, clock tree, scan shift, four-state reset, RTL-only bench checks, layout pictures |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records, `signoff.csv` and pictures |
| `tests/` | test inputs written by the project (`cases/`) and harnesses |
