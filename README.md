# Rebinner

The rebinner is the helical z-filter of a CT reconstruction accelerator. It takes projection data that has been rebinned in-plane to parallel geometry, reads the detector rows around each output position in the direct view and in the conjugate view half a rotation away, weights them with a slice-sensitivity kernel scaled by the helical pitch, and sends two normalized 16-bit samples a cycle to the backprojectors. It is hardened flat on ASAP7 at 1.152 GHz (868 ps) with eight `fakeram_256x128` view-buffer macros, fine-grained clock gating and operand isolation.

![routed layout of run 13](runs/final.png)

The routed layout of run 13, metal M2 to M7: the macro row along the north edge under the power grid, and the logic band below. `make routed-picture` gives the same file for runs 11 and 13, whose wires are the same.

**The block is not signed off**, because one of the project's own targets is missed, although the sign-off command passes. Release 1.2 is the layout of run 13 (commit `e903e5d`), in which `make signoff` gives SIGNOFF PASS with every check of sign-off passed, and every own script passes but the power ratio. `signoff run --record` on the same build writes the record from it, and `signoff run --release` from the release commit gives SIGNOFF PASS. The missed target stays in `signoff/pending` with its figure and cause: the partial-load power (83.5% of full load against at most 65%), which three changes of the design have missed and which needs a change of the architecture. The third, a count of the output tag in place of the carried tag (run 14), lowered every load by 2.8%, left the ratio at 0.835 and was taken back.

The RTL is frozen at commit `f0b116d` (see the specification, RTL freeze).

## Release 1.2

| | |
|---|---|
| Commit | `d1e2d8a`, tagged `v1.2`; the layout was built from `e903e5d`, and later commits change documents, an own script's library list, a probe, the pending list and the record, add the routed repair's clock pass for hold, which leaves this layout as it is (run 15), and hold the counted-tag trial of run 14 and its revert |
| Run | run 13, `make signoff THREADS=12` in a copy of run 11's build, in which every stage up to fill had the same content stamp and only the routed repair and later stages were redone (`runs/run13_swap_repair.rst`) |
| Verdict | `make signoff`: SIGNOFF PASS (29 passed, the record compared with run 11); `signoff run --record`: SIGNOFF PASS, with the record written; `signoff run --release`: SIGNOFF PASS (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults) |
| Changed from run 11 | the routed repair swapped 51 cells to another threshold flavor of the same footprint, which changed no wire: 49 clock buffers balance the register tree (skew at SS 94.7 to 84.1 ps), and 2 data buffers raise hold at SS (+3.2 to +9.7 ps) |
| Open | partial-load power (83.5%), and the routing of the repair's buffer part, which this run did not need |

Release 1.1 (run 11, commit `2423a66`, tagged `v1.1`) gave SIGNOFF PASS with `--record` and `--release`, and missed the register skew at SS (94.7 ps) as well. Its layout is replaced by release 1.2. Release 1.0 (run 8, commit `41b7ee0`, tagged `v1.0`) gave SIGNOFF FAIL on slack, clocks and record.

## Targets and results

Figures are from run 13 (commit `e903e5d`) unless the source says otherwise.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack at least 0 at 868 ps | +16.6 ps | sign-off, run 13 |
| Hold at SS and FF, functional mode | slack at least 0 | +9.7 ps at SS, +8.1 ps at FF | sign-off, run 13 |
| Shift mode at 100 MHz | setup and hold met | setup +4.62 ns, hold +8.1 ps | sign-off, run 13 |
| Clock slew at TT | at most 60 ps | 47.8 ps | sign-off, run 13 |
| Port skew at port registers | at most 43.4 ps | 38.2 ps at SS, 29.5 ps at TT, 24.5 ps at FF | sign-off, run 13 |
| DRC, LVS, routing | no marker, no open or short | 0, pass, 0 | sign-off, run 13 |
| Static IR drop | at most 2% per rail | 1.20% VDD, 1.34% VSS | sign-off, run 13 |
| Equivalence, gate simulation, crossings | pass | pass | sign-off, run 13 |
| Throughput | 46,080 cycles a view | 46,080 | bench `test=workload`, run 13 |
| Latency | at most 22 cycles | 18 | bench `test=workload`, run 13 |
| Coverage | 90% lines and branches | 99.7% lines, 98.6% branches | sign-off, run 13 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | sign-off, run 13 |
| Cells | about 50,000 placed | 65,090 placed, 61,395 synthesized | sign-off, run 13 |
| Outline | 1.5:1 at 52%, die at most 38,702 um2 | core 234.58 x 157.68 um (1.488:1), die 238.90 x 162.00 um (38,701 um2) | sign-off and floorplan check, run 13 |
| Utilization | 52% at the floorplan | 52.0% at the floorplan, 53.2% routed with repair buffers | `scripts/check_floorplan.tcl`, run 13 |
| M7 use | at most two-thirds of tracks | 3.0% with shapes, one track in three reserved | `scripts/m7_tracks.tcl`, run 13 |
| Flops behind clock gates | at least 90% | 97.6% | `scripts/gated_share.sh`, run 13 |
| SLVT share | at most 25% | 0.02% (16 SLVT, 35 RVT, the rest LVT) | `scripts/vt_mix.sh`, run 13 |
| Idle power | at most 15% of full load | 7.0% (1.561 of 22.23 mW) | `make power-figures`, run 13 |
| Partial-load power | at most 65% of full load | 83.5% (18.56 of 22.23 mW, missed) | `make power-figures`, run 13 |
| SRAM power, estimate | 4 mW per SRAM assumed for IR drop | 3.23 mW per SRAM from the typical-only view | `make power-figures`, run 13 |
| Macro clock lead | at most 110 ps at SS, at least 43.5 ps at FF | 96.8 ps at SS, 51.1 ps at FF | `scripts/clock_tree.sh`, run 13 |
| Register skew | at most 10% of the period | 84.1 ps at SS, 62.1 ps at TT, 54.4 ps at FF | `scripts/clock_tree.sh`, run 13 |
| Scan shift, 16 chains | every chain shifts, lengths within one flop | pass, 16 chains of 351 to 352 flops, 5,625 in all, one lockup latch | `scripts/scan_shift.sh`, run 13 |
| Four-state reset | no unknown control output | pass on RTL and on the final netlist | `scripts/fourstate.sh`, run 13 |

## Closed and open

Closed in the closing round: functional hold at FF is met on the extracted layout without a routed repair, with the repair margins set from a measured gap between the global-route estimate and the extraction (`runs/run7_clock_tree_rework.rst`); the macro clock branch is built of buffer stages and its lead stays within the derived bounds at both corners; the clock slew at TT is mended by splitting wide leaves into twins at the same depth (run 10); port skew is mended by moving port registers to taps of their own gating domain (run 10); setup at SS is met again since every stage reads the port budgets after its parasitics (run 11); the shift-mode hold exception is narrowed to the data pins that shift never samples; the power windows are found by content, with a dedicated idle run; two surviving mutants are caught by an RTL-only checker (`scripts/bench_internal.sh`); the hand-off views, the M7-aware abstract and the integration notes (`doc/integration.rst`) are built and written.

The routed repair (run 13) mends timing and register skew by swapping cells to another threshold flavor of the same footprint, which changes no wire, so it needs no routing and took 143 s. It balances the register tree of `core_clk` at SS (94.7 to 84.1 ps, within the tree's target of 86.8 ps) and raises hold slack to 8 ps in the flow's timing (`runs/run13_swap_repair.rst`, specification, Routed repair).

Run 14 (`runs/run14_tag_count.rst`) rebuilt the whole block from an empty build folder with the counted output tag. Its routed repair met a hold miss at a scan input port that flavor swaps of the data path left at +0.4 ps, and the buffer repair's new router session reported 972 and then 960 spacing violations and was stopped. The repair now brings the capturing register's clock earlier by the SLVT flavor of its clock cells, which mended that miss (+6.1 ps) with no wire changed. Sign-off of run 14 then failed on shift-mode hold at `scan_out[14]` (-16.8 ps at FF), whose chain ends on a `cfg_clk` register, and the change was taken back. Run 15 rebuilt release 1.2's layout from the current commit: every stage up to fill kept run 13's stamps, the routed repair wrote the same database, and `make signoff` gave SIGNOFF PASS (29 passed, record 19 of 19) with run 13's figures.

Open: the partial-load power target, which stays as one that three changes of the design have missed, and the buffer part of the routed repair. Misses that swaps cannot mend still get new cells and routing in a new router session, and on this block that session has not converged in runs 5, 6, 10 and 14, so such a miss stops the stage (`runs/run11_closing.rst`, `runs/run13_swap_repair.rst`, `runs/run14_tag_count.rst`). The design review table (`doc/design_review.rst`) holds the findings of the reviews of the changed clock tree, the power windows and the counted tag. One of them, three views with a commit at the second only, has no bench run.

## Use

The test command is

    make ci

which `.ci/run` calls. It checks the generated coefficient tables against the model and runs the model's own tests, runs `signoff run --only lock,design,bench,coverage,mutants`, runs the RTL-only bench checks, takes the flow through global placement and scan stitching, holds the placed database to the floorplan and scan targets and the M7 reservation, runs the four-state reset simulation and `signoff run --early` on the placed database, and shows each own check failing once on a damaged input.

`make signoff` rebuilds the block from synthesis to GDS, the timing views and the hand-off views, runs the whole `signoff run signoff/rebinner.toml`, and then the project's own scripts on the final layout: floorplan and scan targets, M7 tracks, clock-gated share, Vt mix, the power figures with idle and partial-load ratios, clock skew, insertion and macro lead, the scan shift simulation, the four-state simulation of the final netlist, the abstract check, and the damaged-input runs of each. Run 11 took 3 hours 7 minutes on 12 threads, 1 hour 53 minutes of them to the timing and hand-off views and 72 minutes in detailed routing. The stages are `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `global-route`, `route`, `eco` (the routed repair, which fill precedes), `final`, `gds` and `views`, and `make stage-NAME BUILD=...` runs one stage alone on the databases already in a build folder. Outputs go to `build/`, which may be a link to a cache folder.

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
