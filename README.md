# Rebinner

The rebinner is the helical z-filter of a CT reconstruction accelerator. It takes projection data that has been rebinned in-plane to parallel geometry, reads the detector rows around each output position in the direct view and in the conjugate view half a rotation away, weights them with a slice-sensitivity kernel scaled by the helical pitch, and sends two normalized 16-bit samples a cycle to the backprojectors. It is hardened flat on ASAP7 at 1.152 GHz (868 ps) with eight `fakeram_256x128` view-buffer macros, fine-grained clock gating and operand isolation.

![routed layout of metal revision 1, run 32](runs/final.png)

The routed layout of release 1.6 (metal revision 1, run 32, the same layout as release 1.5's), metal M2 to M7: the macro row along the north edge under the power grid, and the logic band below. `make routed-picture` gives the file from a built layout.

**The block is not signed off**, because one project target is missed, although the sign-off command passes on the base and on metal revision 1. Release 1.6 is release 1.5's design, metal revision 1 on its base, built by one uninterrupted `make signoff` of one commit from an empty build folder (run 32). It measures full load where it is highest: at `PITCH` 1124 the standard cells take 21.567 mW, 7.1% more than at `PITCH` 820, where every outer weight is 0 (run 31). The partial-load power, 78.4% of that full load against at most 65%, stays in `signoff/pending` with its figure and cause. Four attempts have missed it, the last a packed two-row mode that was estimated at 70% from a breakdown of power by role and not built.

The RTL is frozen at commit `f0b116d` (see the specification, RTL freeze). The base changes it only by the metal revision field of the `ID` register (`1e87078`). Metal revision 1 adds per-lane saturation flags, read in `SATURATION` at 0x028 (interface, Metal revisions), as a patch that make applies to a copy (`eco/saturation.patch`) and a script on the base's final layout (`eco/saturation.tcl`).

## Release 1.6

| | |
|---|---|
| Commit | `7931314`, built by `make signoff THREADS=8` in a clean clone with an empty build folder (run 32), one uninterrupted run of that commit: the base, then metal revision 1 on it, each signed off with its own configuration and followed by the own scripts. `signoff run --record` of each configuration ran on the same build at `7931314`, and `signoff run --release` at `be08577`, which changes only documents and the run record; the commit that adds these verdicts is tagged `v1.6` |
| Configurations | `signoff/rebinner.toml` (the base) and `signoff/rebinner-eco.toml` (metal revision 1, with the base's layers, pins and outline frozen); `--record` and `--release` cover both |
| Verdict | Base: `make signoff`'s run SIGNOFF PASS (29 passed, the record among them), `--record` SIGNOFF PASS (28 passed), `--release` at `be08577` SIGNOFF PASS (29 passed). Revision 1: `make signoff`'s run SIGNOFF PASS (30 passed), `--record` SIGNOFF PASS (29 passed), `--release` at `be08577` SIGNOFF PASS (30 passed); mask check PASS. The own scripts passed on both layouts but the partial-load ratio, and every damaged-input case failed as it must |
| Full load | the highest measured power with the four-row kernel, 21.567 mW at `PITCH` 1124, `ORIGIN` 70,912, `SLOPE` 0, chosen from five measured points by a ranking calibrated from the breakdown by role (run 31); sign-off's power and IR drop are taken over the same window |
| Layouts | release 1.5's: the routed databases of both configurations have the same MD5 sums as run 30's |
| Hand-off | the views of metal revision 1 (`make handoff`), with `shift_liberty.tcl`, which derives the shift-mode Liberty from the kit's, and `contents.txt` says how to run it |
| Open | partial-load power (78.4%); revision 1's six flops are off the scan chains |

Release 1.5 (run 30, commit `8f056a9`, tagged `v1.5`) measured full load at `PITCH` 820 and was built in two commits with a pull while make ran. Release 1.4 (run 24, commit `51c8987`, tagged `v1.4`), release 1.3 (run 17, commit `234b2c7`, tagged `v1.3`), release 1.2 (run 13, commit `d1e2d8a`, tagged `v1.2`) and release 1.1 (run 11, commit `2423a66`, tagged `v1.1`) gave SIGNOFF PASS, and release 1.0 (run 8, commit `41b7ee0`, tagged `v1.0`) gave SIGNOFF FAIL on slack, clocks and record. Release 1.6 replaces them.

## Targets and results

Figures are from run 32 (release 1.6), whose layouts are run 30's byte for byte: the base unless the row names revision 1, whose timing, power and clock figures are given where they differ.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack at least 0 at 868 ps | base +19.3 ps, revision 1 +22.0 ps | sign-off, run 32 |
| Hold at SS and FF, functional mode | slack at least 0 | base +21.9 ps at SS and +8.7 ps at FF, revision 1 +8.7 ps at FF | sign-off, run 32 |
| Shift mode at 100 MHz | setup and hold met | setup +1.95 ns, hold +8.7 ps | sign-off, run 32 |
| Clock slew at TT | at most 60 ps | 44.2 ps, revision 1 44.2 ps | sign-off, run 32 |
| Port skew at port registers | at most 43.4 ps | 18.0 ps, revision 1 15.6 ps | sign-off, run 32 |
| DRC, LVS, routing | no marker, no open or short | 0, pass, 0 on both | sign-off, run 32 |
| Static IR drop | at most 2% per rail | 1.85% on the worse rail at the full-load window (1.71% over run 30's workload run) | sign-off, run 32 |
| Equivalence, gate simulation, crossings | pass | pass on both; revision 1 against the patched RTL's netlist | sign-off, run 32 |
| Frozen base layers, pins, outline | no change in revision 1 | 0 changes; the check counts the revision's high tie as a cell added and its low tie as one removed | sign-off of revision 1, run 32 |
| Masks of revision 1 | no change below M1 | M1 to M6 and V1 to V5 differ, none below M1 | `scripts/mask_diff.py`, run 32 |
| Throughput | 46,080 cycles a view | 46,080 at the four-row kernel, 46,080 at the two-row kernel and across each change of kernel (stall cycles taken off) | bench `test=workload` and `test=partial`, run 32 |
| Latency | at most 22 cycles | 18 with either kernel | bench `test=workload` and `test=partial`, run 32 |
| Coverage | 90% lines and branches | 99.7% lines, 98.6% branches (base) | sign-off, run 32 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 (base) | sign-off, run 32 |
| Cells | about 50,000 placed | 62,362 placed, 61,385 synthesized | sign-off, run 32 |
| Outline | 1.5:1 at 52%, die at most 38,702 um2 | core 234.58 x 157.68 um (1.488:1), die 238.90 x 162.00 um (38,701 um2) | sign-off and floorplan check, run 32 |
| Utilization | 52% at the floorplan | 52.00% at the floorplan, 52.72% routed with repair buffers | `scripts/check_floorplan.tcl`, run 32 |
| M7 use | at most two-thirds of tracks | 2.9% of tracks with shapes (109 of 3,733) on the base and on revision 1, one track in three reserved | `scripts/m7_tracks.tcl`, run 32 |
| Flops behind clock gates | at least 90% | 97.6% (base 5,496 of 5,629; revision 1 5,500 of 5,635, its six flag flops counted) | `scripts/gated_share.sh`, run 32 |
| SLVT share | at most 25% | 0.002% (1 SLVT, the rest LVT, of 62,362 cells) | `scripts/vt_mix.sh`, run 32 |
| Full load | the highest measured power with the four-row kernel | 21.567 mW at `PITCH` 1124, `ORIGIN` 70,912, `SLOPE` 0, the highest of five measured points (20.128 mW at `PITCH` 820); revision 1 21.574 mW | `make power-points`, run 31; `make power-figures`, run 32 |
| Idle power | at most 15% of full load | base 6.1% (1.325 of 21.567 mW), revision 1 6.2% (1.330 of 21.574 mW) | `make power-figures`, run 32 |
| Partial-load power | at most 65% of full load | base 78.4% (16.908 of 21.567 mW), revision 1 78.4% (16.915 of 21.574 mW) (missed) | `make power-figures`, run 32 |
| SRAM power, estimate | 4 mW per SRAM assumed for IR drop | 3.235 mW per SRAM from the typical-only view | `make power-figures`, run 32 |
| Macro clock lead | at most 110 ps at SS, at least 43.5 ps at FF | 97.0 ps at SS, 52.4 ps at FF | `scripts/clock_tree.sh`, run 32 |
| Register skew, final layout | at most 10% of the period | base 37.5 ps at SS, 33.2 ps at TT, 32.6 ps at FF; revision 1 33.3 ps at SS, 30.6 ps at TT, 31.3 ps at FF | `scripts/clock_tree.sh`, run 32 |
| Register skew before the routed repair | at most 5% of the period (43.4 ps) | 37.5 ps at SS (release 1.4 63.9 ps) | routed repair's log on the filled layout, run 32 |
| Clock tree buffer power | at most 3.6 mW at full load | 3.312 mW at the measured full load, 3.382 mW at `PITCH` 820 (release 1.4 3.671 mW) | `make power-figures`, breakdown unit clock tree, runs 30 and 32 |
| Hold buffers | at most 1,500 | 1,166 (322 at the tree, 844 at global route, none at the routed repair) | flow reports, run 32 |
| Spare cells | about 1% of placed cells, every register within about 25 um of a group | 651 cells in 31 groups (1.04% of placed cells), farthest register 22.9 um from a group centre; revision 1 uses 44 and leaves 576 | `scripts/spare_cells.tcl`, run 32 |
| Scan shift, 16 chains | every chain shifts, lengths within one flop | pass, 16 chains of 351 to 352 flops, 5,625 in all, two lockup latches; the spare flops, six of them used in revision 1, are off the chains | `scripts/scan_shift.sh`, run 32 |
| Four-state reset | no unknown control output, `SATURATION` known | pass on RTL and on both final netlists, `SATURATION` reads 0 after reset | `scripts/fourstate.sh`, run 32 |
| Hand-off SDC read alone | same port slacks as the flow's SDC | functional: 448 ports, 896 slacks in each corner; shift: 439 ports with a setup and 437 with a hold path at each corner; largest difference 0.0001 ps in the functional mode, none in shift | `make handoff-sdc-check`, run 32 |

## Closed and open

Run 13's survey (`runs/run13_clock_survey.rst`) found that most of its register skew came from delay chains that balanced the ungated tree against the gated branches, and its parasitic correlation (`runs/run13_rc_correlation.rst`) fitted the wire values on which the flow judges hold. The clock tree is built to a plan (specification, Clock tree), first in run 17 (`runs/run17_planned_tree.rst`). After release 1.4 the tree's sizes were chosen by their computed delay (run 26, `runs/run26_skew_sizing.rst`) and its leaves took up to 24 registers (run 27, `runs/run27_leaf24.rst`). Run 28 (`runs/run28_base_1_5.rst`) built that flow from an empty build folder and gave run 27's layout figure for figure: a register skew of 37.5 ps before the routed repair and a clock tree buffer power of 3.382 mW, which meet their targets after three attempts each, and 1,166 hold buffers.

Metal revision 1 adds per-lane saturation flags in metal alone (specification, Saturation flags). Its interface, specification and model were reviewed before it was built, twice and each time by a reviewer with no part in it (`doc/design_review.rst`). `eco/saturation.patch` holds the RTL, model and bench of the revision, and `eco/saturation.tcl` builds it from 44 spare cells and the revision's tie pair on the base's final layout and routes the 78 nets whose pins change in a scratch window (`flow/reroute.tcl`). Run 29 (`runs/run29_saturation_eco.rst`) developed it on run 28's layout: a window check over the whole change that took 25 GB, an escaped name, a new end-of-line marker where the word select tapped the address bits past the port pins, and a clock slew of 62.3 ps where the snapshot copies stood far from their leaf were each traced and fixed, and in run 30 a slew of 0.63 ns on the long net from a lane, which had been taken on to the copies' data gates. Release 1.4's aim of no change to M1 is withdrawn, since M1 is a metal mask of the revision. The frozen check counts the tie swap as one cell added and one removed, while no cell is placed, moved or resized.

The hand-off's shift-mode check read only 63 of 448 ports in release 1.4. The kit's clock-gate Liberty has a conditional open-gate arc whose condition holds at a test enable of 1, and OpenSTA then disables the gate's unconditional rising arc, so no rising edge passes a clock gate in shift mode. The shift sessions of the hand-off now read a copy of the kit's sequential Liberty with that condition taken off, derived in the build folder as sign-off derives its own, and the check compares every port with a timed path (integration notes, Constraints).

One target stays missed. Full load was measured at `PITCH` 820 up to release 1.5, where every outer weight is 0. Run 31 (`runs/run31_full_load.rst`) ranked geometries by a measure calibrated from a breakdown of power by role and measured the best: full load is 7.1% higher at `PITCH` 1124, and the partial-load ratio is 78.4%. A packed two-row mode, four output rows a position at half the issue rate, was estimated role by role at 70% and not built, since the work for each tap and each output sample, more than half of partial load, does not shrink with the kernel at one beat a cycle (power notes, Study of a packed two-row mode). Revision 1's six flops are spare flops without a scan input, so it is not full scan: the faults of the flag logic are not observed by scan (specification, Test). Sign-off's own figure for the bench's simulation time (`rtl_simulation_s`) is 18.7 s for the base and 26.3 s for revision 1 (runs 28 and 29), under the 40 s guidance. The 41 to 51 s listed for release 1.4 was a wall time and not that figure. The wire-path walk that appears twice in `flow/reroute.tcl` is left as it is.

## Use

The test command is

    make ci

which `.ci/run` calls. It checks the generated coefficient tables against the model and runs the model's own tests, runs `signoff run --only lock,design,bench,coverage,mutants`, runs the RTL-only bench checks, runs the bench of metal revision 1 on its patched RTL with its RTL-only checks (`make eco-bench`), takes the flow through global placement and scan stitching, holds the placed database to the floorplan and scan targets and the M7 reservation, runs the four-state reset simulation and `signoff run --early` on the placed database, and shows each own check failing once on a damaged input.

`make signoff` rebuilds the base from synthesis to GDS and its timing views, makes metal revision 1 on it and writes the revision's hand-off views, runs the whole `signoff run signoff/rebinner.toml` and then the project's own scripts on the base's final layout (floorplan and scan targets, M7 tracks, clock-gated share, Vt mix, the power figures with idle and partial-load ratios, clock skew, insertion and macro lead, the scan shift simulation, the four-state simulation of the final netlist, the abstract check, and the damaged-input runs of each), and then the same for revision 1: the mask comparison, `signoff run signoff/rebinner-eco.toml`, the own scripts on the revision's layout, and the frozen and mask checks on a copy with a moved cell and one with a new cell. Run 32 took 2 h 16 min on 8 threads: 50 minutes to the base's timing views, 14 of them in detailed routing, 7.4 minutes for revision 1's layout, and the rest in the two sign-off runs, the own scripts and the faulty copies. Its largest process was the ECO's main session at 18.0 GB, and a `--record` sign-off run peaks near 9 GB, so at most two sign-off runs should share 47 GB beside it. The stages are `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `global-route`, `route`, `eco` (the routed repair, which fill precedes), `final`, `gds` and `views`, and `make stage-NAME BUILD=...` runs one stage alone on the databases already in a build folder. Outputs go to `build/`, which may be a link to a cache folder.

`make handoff` writes the hand-off views of metal revision 1 into `build/rebinner-eco/handoff`, and `make handoff HANDOFF_BUILD=build/rebinner` those of the base into `build/rebinner/handoff`: GDS, the LEF abstract with the reserved M7 tracks open, Liberty at SS and FF (written one corner a session and without input drivers), netlist, SPEF, the SDC of each mode, the scan chain list and `contents.txt` with the run, the metal revision, the commit and each file's MD5 sum. The SDC of each mode and corner (`func_slow.sdc` and the like) holds the port budgets as numbers, and `func.sdc` and `shift.sdc` pick the corner by the variable `rebinner_corner`. `make handoff-sdc-check` times the final layout once with the flow's SDC and once with only the hand-off files, and compares every port slack.

`make eco-layout` applies `eco/saturation.patch` to a copy of the RTL, model and bench in `build/rebinner-eco/source`, and `eco/saturation.tcl` makes metal revision 1 on a copy of the base's final layout in `build/rebinner-eco`: it takes spare cells and the revision's tie pair, routes the nets whose pins change again with every other wire held (`flow/reroute.tcl`), streams the GDS and writes the timing views. `make eco-signoff` lists the masks that differ from the base (`scripts/mask_diff.py`) and signs the revision off with `signoff/rebinner-eco.toml`, whose design file is the patched copy's, whose reference netlist is synthesized from it (`make eco-synth`) and whose `[frozen]` table keeps the base's layers, pins and outline. `make eco-scripts` runs the own scripts on the revision's layout, and `make eco-faults` shows the frozen check failing on a copy with a moved cell and on one with a new cell, and the mask check on the moved one. `make power-figures` writes the idle, partial-load and full-load figures with their activity sources and the breakdown by role into `build/rebinner/power`, and `make power-points` measures the geometries of `tests/cases/power_points.txt` into `build/rebinner/power-points`. SRAM power and every path through an SRAM rest on the typical-only `fakeram_256x128` view and are estimates. `doc/integration.rst` is the reference for the chip team.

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
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their settings; `reroute.tcl` routes changed nets of a routed layout in a scratch window, `spare_cells.tcl` places the spare groups, `metal_revision.sv` is the synthesis view of the metal revision field, `shift_liberty.tcl` derives the shift-mode view of the clock gates |
| `eco/` | metal revision 1: the patch of its RTL, model and bench, and the script that makes it on the base's layout (`eco.mk`) |
| `scripts/` | own checks: floorplan, M7 tracks, clock gating, Vt mix, spare cells, power ratios and breakdown, clock tree, scan shift, four-state reset, RTL-only bench checks, GDS mask comparison, layout pictures |
| `signoff/` | sign-off configuration of the base and of metal revision 1, their common part, the locked limits and the pending list |
| `runs/` | run table, run records, `signoff.csv` and pictures |
| `tests/` | test inputs written by the project (`cases/`) and harnesses |
