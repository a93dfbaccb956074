# Rebinner

The rebinner is the helical z-filter of a CT reconstruction accelerator. It takes projection data that has been rebinned in-plane to parallel geometry, reads the detector rows around each output position in the direct view and in the conjugate view half a rotation away, weights them with a slice-sensitivity kernel scaled by the helical pitch, and sends two normalized 16-bit samples a cycle to the backprojectors. It is hardened flat on ASAP7 at 1.152 GHz (868 ps) with eight `fakeram_256x128` view-buffer macros, fine-grained clock gating and operand isolation.

![routed layout of all-layer revision 1, run 33](runs/final.png)

The routed layout of release 1.7 (all-layer revision 1, run 33), metal M2 to M7: the macro row along the north edge under the power grid, and the logic band below. `make routed-picture` gives the file from a built layout.

**The block is not signed off**, because one project target is missed, although the sign-off command passes on the base and on the ECO rehearsal. Release 1.9 is release 1.8's layout signed off with waivers that name the exact constant and unread bits of the register port instead of whole buses, and with the interface's reset and register port rules completed. Release 1.8 rebuilt release 1.7's layout by a flow that places the pins from a committed pin plan, with a testbench made ready to be locked for the coming power recovery. Both have release 1.7's masks, netlist, abstract and `ID`. Release 1.7 is all-layer revision 1: the per-lane saturation flags of metal revision 1 are in the RTL, with a reset and a scan chain for every flag flop, and `ID` reads 32'h5242_0102 (interface, Revisions). It is a new layout from synthesis to GDS on release 1.6's outline, and it is full scan. The partial-load power, 78.5% of the full load against at most 65%, stays in `signoff/pending` with its figure and cause, after four attempts that were not repeated in this release.

The RTL is frozen at commit `f0b116d` (see the specification, RTL freeze). The base changed it by the metal revision field of the `ID` register (`1e87078`), and all-layer revision 1 by the saturation flags, the configuration reset of the core's snapshot copies and the all-layer revision field (`e73ac86`). Metal revision 1 of releases 1.5 and 1.6 made the same flags in metal on the earlier base. It is built from tag `v1.6`, and this tree's metal path is the ECO rehearsal on the new base.

## Release 1.9

| | |
|---|---|
| Commit | `346399c`, built by `make signoff THREADS=8` in a clean clone with an empty build folder (run 38), one uninterrupted run of that commit: the base, then the ECO rehearsal on it, each signed off with its own configuration and followed by the own scripts. `signoff run --release` of each configuration ran on run 38's build at `1e8261e`, which adds only documents, and again at `b97cb27`, which adds run 38's record (`runs/run38_release_1_9.rst`) |
| Layout | release 1.8's, which is release 1.7's: synthesis, the final DEF, the final netlist, the slow timing view and the abstract have the MD5 sums of runs 35 to 37 |
| Sign-off configuration | the structure check's waivers name bits, not buses: the constant outputs `reg_rdata[31]`, `[29]`, `[27]`, `[26]`, `[24]`, `[23]`, `[21]`, `[20]` (where `ID`'s upper half is 0) and `out_tag[0]`, and the unread inputs `reg_wdata[31]` to `reg_wdata[20]`, `reg_addr[0]` and `reg_addr[1]`. Every other bit of both buses is judged, and every listed bit is found (nine constant outputs and fourteen unread inputs, no listed name without a finding, run 38) |
| Pins | the 448 signal pins of release 1.7, placed from the pin plan `flow/pin_plan.txt`, which `scripts/pin_plan.tcl` wrote once from run 34's final layout |
| Testbench | locked since release 1.8: the expected `ID` revision fields come from `design.json`, and eight faulty copies with stale weights fail it (`make bench-faults`) |
| Configurations | `signoff/rebinner.toml` (the base, all-layer revision 1, which is delivered) and `signoff/rebinner-eco.toml` (the ECO rehearsal on the base, with the base's layers, pins and outline frozen); `--release` covers both |
| Verdict | `make signoff` (run 38): base SIGNOFF PASS (29 passed, structure and the record among them), rehearsal SIGNOFF PASS (30 passed, frozen and the record among them). `--release` on run 38's build, at `1e8261e` and at `b97cb27`: base SIGNOFF PASS (29 passed) and rehearsal SIGNOFF PASS (30 passed) each time. The own scripts passed on both layouts but the partial-load ratio, and every damaged-input case failed as it must |
| Record | `runs/signoff.csv` is release 1.7's, and the record check of every run 38 sign-off passed |
| Hand-off | the views of the base (`make handoff`), which are release 1.7's, with `shift_liberty.tcl`, and `contents.txt` with the new commit, the revision and its `ID` (32'h5242_0102) |
| Open | partial-load power (78.5%) |

Release 1.8 (runs 36 and 37, commit `7c7b957`, tagged `v1.8`) rebuilt release 1.7's layout with the pins from the pin plan and made the testbench ready to be locked. Release 1.7 (run 34, commit `a7710cd`, tagged `v1.7`) built all-layer revision 1 on release 1.6's outline and moved 348 of the 448 signal pins. Release 1.6 (run 32, commit `7931314`, tagged `v1.6`) and release 1.5 (run 30, commit `8f056a9`, tagged `v1.5`) delivered metal revision 1 on release 1.5's base, whose six flag flops were off the scan chains. Release 1.4 (run 24, commit `51c8987`, tagged `v1.4`), release 1.3 (run 17, commit `234b2c7`, tagged `v1.3`), release 1.2 (run 13, commit `d1e2d8a`, tagged `v1.2`) and release 1.1 (run 11, commit `2423a66`, tagged `v1.1`) gave SIGNOFF PASS, and release 1.0 (run 8, commit `41b7ee0`, tagged `v1.0`) gave SIGNOFF FAIL on slack, clocks and record. Release 1.9 replaces them.

## Targets and results

Figures are from run 33, whose layout runs 34, 36, 37 and 38 rebuilt from an empty build folder, on the base unless the row names the rehearsal. The runs of releases 1.8 and 1.9 name themselves.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack at least 0 at 868 ps | +9.4 ps (release 1.6 +19.3 ps) | sign-off, run 33 |
| Hold at SS and FF, functional mode | slack at least 0 | +12.0 ps at SS, +9.1 ps at FF | sign-off, run 33 |
| Shift mode at 100 MHz | setup and hold met | setup +1.96 ns, hold +9.1 ps | sign-off, run 33 |
| Clock slew at TT | at most 60 ps | 48.1 ps | sign-off, run 33 |
| Port skew at port registers | at most 43.4 ps | 17.0 ps | sign-off, run 33 |
| DRC, LVS, routing | no marker, no open or short | 0, pass, 0 | sign-off, run 33 |
| Static IR drop | at most 2% per rail | 1.79% on the worse rail at the full-load window (release 1.6 1.85%) | sign-off, run 33 |
| Equivalence, gate simulation, crossings | pass | pass | sign-off, run 33 |
| Frozen base layers, pins, outline | no change in the ECO rehearsal | 0 changes, 0 cells added, removed, moved or resized, 3 nets rerouted | sign-off of the rehearsal, run 33 |
| Masks of the rehearsal | no change below M1 | M1 to M5 and V1 to V4 differ, none below M1 | `scripts/mask_diff.py`, run 33 |
| Throughput | 46,080 cycles a view | 46,080 at the four-row kernel, 46,080 at the two-row kernel and across each change of kernel (stall cycles taken off) | bench `test=workload` and `test=partial`, run 33 |
| Latency | at most 22 cycles | 18 with either kernel | bench `test=workload` and `test=partial`, run 33 |
| Coverage | 90% lines and branches | 99.7% lines, 98.7% branches, as in release 1.7 | sign-off, release 1.8's bench (run 35) |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 18 of 20, as in release 1.7 | sign-off, release 1.8's bench (run 35) |
| Bench simulation time | under 40 s, the command's guidance | 33.7 s on a quiet machine (release 1.7 30.8 s), 34.5 s in run 38's base sign-off | sign-off's `rtl_simulation_s`, runs 35 and 38 |
| Stale weights | every faulty copy fails the sign-off bench | 8 of 8, each by its listed run | `make bench-faults`, run 35 |
| Revision fields | from the build's configuration, a bench without them fails | `design.json` bench defines; a bench built without them fails every run | `make bench-internal`, run 35 |
| Cells | about 50,000 placed | 62,049 placed, 61,339 synthesized | sign-off, run 33 |
| Signal pins | release 1.7's, held by the pin plan | 448 from the plan, none moved against release 1.7, abstract byte for byte release 1.7's | `scripts/check_floorplan.tcl` and `scripts/compare_builds.sh`, run 35 |
| Outline | release 1.6's, die at most 38,702 um2 | core 234.58 x 157.68 um (1.488:1), die 238.90 x 162.00 um (38,701 um2), taken as given | sign-off and floorplan check, run 33 |
| Utilization | at most 53% at the floorplan | 52.0% at the floorplan, 52.5% routed with repair buffers | floorplan stage and `scripts/check_floorplan.tcl`, run 33 |
| M7 use | at most two-thirds of tracks | 3.0% of tracks with shapes (111 of 3,733), one track in three reserved | `scripts/m7_tracks.tcl`, run 33 |
| Flops behind clock gates | at least 90% | 97.6% (5,500 of 5,635) | `scripts/gated_share.sh`, run 33 |
| SLVT share | at most 25% | 0% (no SLVT, one RVT buffer, the rest LVT, of 62,049 cells) | `scripts/vt_mix.sh`, run 33 |
| Full load | the highest measured power with the four-row kernel | 21.635 mW in the workload's window at `PITCH` 1124, `ORIGIN` 70,912, `SLOPE` 0 | `make power-figures`, run 33 |
| Idle power | at most 15% of full load | 6.2% (1.342 of 21.635 mW) | `make power-figures`, run 33 |
| Partial-load power | at most 65% of full load | 78.5% (16.990 of 21.635 mW) (missed) | `make power-figures`, run 33 |
| SRAM power, estimate | 4 mW per SRAM assumed for IR drop | 3.235 mW per SRAM from the typical-only view | `make power-figures`, run 33 |
| Macro clock lead | at most 110 ps at SS, at least 43.5 ps at FF | 83.5 ps at SS, 43.6 ps at FF | `scripts/clock_tree.sh`, run 33 |
| Register skew, final layout | at most 10% of the period | 40.9 ps at SS, 31.9 ps at TT, 32.8 ps at FF | `scripts/clock_tree.sh`, run 33 |
| Register skew before the routed repair | at most 5% of the period (43.4 ps) | 40.9 ps at SS (release 1.6 37.5 ps) | routed repair's log on the filled layout, run 33 |
| Clock tree buffer power | at most 3.6 mW at full load | 3.324 mW | `make power-figures`, breakdown unit clock tree, run 33 |
| Hold buffers | at most 1,500 | 1,039 (307 at the tree, 732 at global route, none at the routed repair) | flow reports, run 33 |
| Spare cells | about 1% of placed cells, every register within about 25 um of a group | 672 cells in 32 groups (1.08% of placed cells), all unused, farthest register 19.4 um from a group centre | `scripts/spare_cells.tcl`, run 33 |
| Scan, 16 chains | every flop of the function on a chain, lengths within one flop, every chain shifts | pass: 16 chains of 351 to 352 flops, 5,631 in all, two lockup latches; off the chains only the four reset synchronizer flops and the 64 spare flops; six captures load, capture and shift out every saturation flag flop | `scripts/scan_shift.sh`, run 33 |
| Four-state reset | no unknown control output, `SATURATION` known | pass on RTL and on the final netlist, `ID` 32'h5242_0102 and `SATURATION` 0 after reset | `scripts/fourstate.sh`, run 33 |
| Hand-off SDC read alone | same port slacks as the flow's SDC | functional: 448 ports, 896 slacks in each corner, largest difference 0.0001 ps; shift: 439 ports with a setup and 437 with a hold path at each corner, all equal | `make handoff-sdc-check`, run 34 |

## Closed and open

Run 13's survey (`runs/run13_clock_survey.rst`) found that most of its register skew came from delay chains that balanced the ungated tree against the gated branches, and its parasitic correlation (`runs/run13_rc_correlation.rst`) fitted the wire values on which the flow judges hold. The clock tree is built to a plan (specification, Clock tree), first in run 17 (`runs/run17_planned_tree.rst`). After release 1.4 the tree's sizes were chosen by their computed delay (run 26, `runs/run26_skew_sizing.rst`) and its leaves took up to 24 registers (run 27, `runs/run27_leaf24.rst`). On the new layout of all-layer revision 1 the same flow gives a register skew of 40.9 ps before the routed repair, a clock tree buffer power of 3.324 mW at full load and 1,039 hold buffers, each within its target (run 33, `runs/run33_all_layer_revision.rst`).

Metal revision 1 (releases 1.5 and 1.6, runs 29 and 30) made per-lane saturation flags in metal alone from spare cells, and its six flops had neither reset nor scan. All-layer revision 1 takes the flags into the RTL. The changed interface and specification were reviewed before the RTL was written by a reviewer with no part in them, whose seven findings are in `doc/design_review.rst` with their tests. One of them was a fault of every earlier release: a snapshot that was pending when a core reset followed a configuration reset could return values from before the configuration reset, and the core's snapshot copies are now cleared with the configuration reset. The bench takes metal revision 1's cases and adds each reset alone in mid-traffic with the flags set, the read of 0x028 in the first cycle after each reset, and sweeps of the core reset across a pending snapshot. The scan simulation traces every chain from the netlist and captures the flags. The floorplan takes release 1.6's outline as given and fills it to 52.0%. The full load of record is now the sustained workload run, which sign-off's gate simulation, coverage and mutants run.

Release 1.8 closes findings R5 to R8 of the review of release 1.7 (design review). The pins stay where release 1.7 put them: the pin plan lists each with its edge, layer and shape, the floorplan and global placement place them from it, and the floorplan check in CI holds every pin to it and fails on a plan with one pin moved by one track. The flow's rebuild of release 1.7's RTL gives release 1.7's layout (run 35, `runs/run35_pin_plan.rst`). The testbench takes the expected revision fields from `design.json`, so the power recovery of all-layer revision 2 can lock it. Eight faulty copies that reuse the previous position's weights at a channel's first position, at a view start on new parameters with either kernel and across each change of kernel, at a channel boundary met by a stall, and after each reset, each fail the sign-off bench. The outcome "the core's copy of an earlier capture" was shown to equal the kept values and left the interface, and the saturation flags are checked against model vectors at the clamp bounds.

Release 1.9 narrows the structure check's waivers to the bits that their reasons cover, so a register port bit left stuck or unconnected by a later change fails sign-off (run 38, `runs/run38_release_1_9.rst`). Its documents complete the interface's rules for leaving a reset, counted in cycles, for a register request kept high or abandoned, for `ID`'s lanes field, `VIEWS` and `PARAMS_LOST`, and the specification gives the commit's timing in edges. They state that both clocks must run for each reset's minimum length, and what a reset taken with a stopped clock may cost: a lost commit, a commit handshake stuck until a core reset with both clocks running, a view on cleared parameters, or an old `KSCALE` and first snapshot (interface, Resets).

The hand-off's shift-mode check reads every port through the clock gates with a copy of the kit's sequential Liberty whose conditional open-gate arc is made unconditional (integration notes, Constraints), and the hand-off carries the script that derives it.

One target stays missed. The partial-load ratio is 78.5% against at most 65%, after four attempts, the last a packed two-row mode that was estimated at 70% and not built, since the work for each tap and each output sample, more than half of partial load, does not shrink with the kernel at one beat a cycle (power notes, Study of a packed two-row mode). It was not attempted again. Sign-off's figure for the bench's simulation time (`rtl_simulation_s`) is 33.7 s on a quiet machine (release 1.7 30.8 s), under the 40 s guidance, and it rises to about 45 s on a loaded one. The core reset sweep tells this capture from the kept values at every step by `FILL_ERRORS` and `SATURATION`, but by `VIEWS` only in its first six steps, because a differing `VIEWS` would need a whole view in each step. The stale-weight copy at a stall is caught through the random stalls of two runs, a copy at a view start with the four-row kernel by the workload run alone, and one with the two-row kernel by the partial run alone. The pin plan's reader in the flow and the one in the floorplan check are kept apart, so that the check does not rest on the flow's code. The floorplan and power grid databases cannot match release 1.7's, which held the pin placer's first draft of the pins. The scan simulation takes about 12 minutes a run with the captures, against 2.5 before. The wire-path walk that appears twice in `flow/reroute.tcl` is left as it is.

## Use

The test command is

    make ci

which `.ci/run` calls. It checks the generated coefficient tables against the model and runs the model's own tests, runs `signoff run --only lock,design,bench,coverage,mutants`, runs the RTL-only bench checks and a bench built without the revision fields, which must fail, builds the sign-off bench on each faulty copy with stale weights (`make bench-faults`), takes the flow through global placement and scan stitching, holds the placed database to the floorplan and scan targets, the pin plan and the M7 reservation, runs the four-state reset simulation and `signoff run --early` on the placed database, and shows each own check failing once on a damaged input.

`make signoff` rebuilds the base from synthesis to GDS and its timing views, makes the ECO rehearsal on it and writes the base's hand-off views, runs the whole `signoff run signoff/rebinner.toml` and then the project's own scripts on the base's final layout (floorplan and scan targets, M7 tracks, clock-gated share, Vt mix, the power figures with idle and partial-load ratios, clock skew, insertion and macro lead, the scan shift simulation with the scan capture of the saturation flags, the four-state simulation of the final netlist, the abstract check, and the damaged-input runs of each), and then the same for the rehearsal: the mask comparison, `signoff run signoff/rebinner-eco.toml`, the own scripts on the rehearsal's layout, and the frozen and mask checks on a copy with a moved cell and one with a new cell. Run 34 took 2 h 46 min on 8 threads alone on the machine: 41 minutes to the base's timing views, 15 of them in detailed routing, 3.6 minutes for the rehearsal's layout, and the rest in the two sign-off runs, the own scripts (the scan simulation with the flag captures about 12 minutes a call) and the faulty copies. Run 37 took 3 h 10 min, because its first hour shared the machine with two `--release` runs. Its largest process took 11.5 GB (run 34 11.3 GB). A sign-off run's largest process takes 7.6 GB, but its tools work side by side, and in run 36 two `--release` runs beside `make signoff`'s own sign-off run took 46 of the 47 GB, so the kernel ended one of them. At most one other sign-off run goes beside `make signoff`'s own. The stages are `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `global-route`, `route`, `eco` (the routed repair, which fill precedes), `final`, `gds` and `views`, and `make stage-NAME BUILD=...` runs one stage alone on the databases already in a build folder. Outputs go to `build/`, which may be a link to a cache folder.

`scripts/compare_builds.sh BEFORE AFTER` compares the databases of two build folders stage by stage: a file with another MD5 sum is compared by its DEF, without its date, or mask by mask, and a difference confined to the pins is named as such.

`make handoff` writes the hand-off views of the base into `build/rebinner/handoff` (`HANDOFF_BUILD` names another build folder): GDS, the LEF abstract with the reserved M7 tracks open, Liberty at SS and FF (written one corner a session and without input drivers), netlist, SPEF, the SDC of each mode, the scan chain list, `shift_liberty.tcl` and `contents.txt` with the run, the revision and its `ID`, the commit and each file's MD5 sum. The SDC of each mode and corner (`func_slow.sdc` and the like) holds the port budgets as numbers, and `func.sdc` and `shift.sdc` pick the corner by the variable `rebinner_corner`. `make handoff-sdc-check` times the final layout once with the flow's SDC and once with only the hand-off files, and compares every port slack.

`make eco-layout` makes the ECO rehearsal on a copy of the base's final layout in `build/rebinner-eco` (`eco/rehearsal.tcl`): it puts a spare buffer on the output net of a configuration register with slack (`ECO_REGISTER` in `eco.mk`), routes the touched nets again with every other wire held (`flow/reroute.tcl`), streams the GDS and writes the timing views. `make eco-signoff` lists the masks that differ from the base (`scripts/mask_diff.py`) and signs the rehearsal off with `signoff/rebinner-eco.toml`, whose design is the base's and whose `[frozen]` table keeps the base's layers, pins and outline. `make eco-scripts` runs the own scripts on the rehearsal's layout, and `make eco-faults` shows the frozen check failing on a copy with a moved cell and on one with a new cell, and the mask check on the moved one. Metal revision 1, the saturation flags made in metal on release 1.5's base, is built from tag `v1.6` and no longer from this tree. `make power-figures` writes the idle, partial-load and full-load figures with their activity sources and the breakdown by role into `build/rebinner/power`, and `make power-points` measures the geometries of `tests/cases/power_points.txt` into `build/rebinner/power-points`. SRAM power and every path through an SRAM rest on the typical-only `fakeram_256x128` view and are estimates. `doc/integration.rst` is the reference for the chip team.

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
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their settings; `pin_plan.txt` is the pin plan, written by `scripts/pin_plan.tcl`; `reroute.tcl` routes changed nets of a routed layout in a scratch window, `spare_cells.tcl` places the spare groups, `metal_revision.sv` is the synthesis view of the metal revision field, `shift_liberty.tcl` derives the shift-mode view of the clock gates |
| `eco/` | the ECO rehearsal on the base's final layout (`eco.mk`) |
| `scripts/` | own checks: floorplan with the pin plan, M7 tracks, clock gating, Vt mix, spare cells, power ratios and breakdown, clock tree, scan shift and capture, four-state reset, RTL-only bench checks, the faulty copies' runner, GDS mask comparison, the comparison of two builds, the pin plan's writer, layout pictures |
| `signoff/` | sign-off configuration of the base and of the ECO rehearsal, their common part, the locked limits and the pending list |
| `runs/` | run table, run records, `signoff.csv` and pictures |
| `tests/` | test inputs written by the project (`cases/`, with the faulty copies and the model's vectors and their generators) and harnesses |
