# Rebinner

The rebinner is the helical z-filter of a CT reconstruction accelerator. It takes projection data that has been rebinned in-plane to parallel geometry, reads the detector rows around each output position in the direct view and in the conjugate view half a rotation away, weights them with a slice-sensitivity kernel scaled by the helical pitch, and sends two normalized 16-bit samples a cycle to the backprojectors. It is hardened flat on ASAP7 at 1.152 GHz (868 ps) with eight `fakeram_256x128` view-buffer macros, fine-grained clock gating and operand isolation.

![routed layout of release 1.0](runs/final.png)

The routed layout of release 1.0 (run 8), metal M2 to M7: the macro row along the north edge under the power grid, and the logic band below.

**The block is not signed off.** Release 1.0 is the layout of run 8, a clean `make signoff` of commit `41b7ee0`, which gives SIGNOFF FAIL: 26 checks pass, and slack, clocks and record fail. The slack failure is shift-mode hold on 118 data pins of core flops fed from configuration flops, which release 1.0's shift constraints left timed and the constraints now cut (sign-off's slack group then passes on the same layout). The clock failures are the slew and port skew of three leaves of the ungated clock tree. A later flow change splits them, which mends the slew and worsens the port skew (run 9). The partial-load power target is missed at 83.7% of full load and stays missed: it would need a change of the architecture. Every open item stands in `signoff/pending` with its figure and cause.

The RTL is frozen at commit `f0b116d` (see the specification, RTL freeze).

## Release 1.0

| | |
|---|---|
| Commit | `41b7ee0`, tagged `v1.0` |
| Run | run 8, `make signoff THREADS=12` on a fresh clone with an empty `build/` (`runs/run8_closing.rst`) |
| Verdict | SIGNOFF FAIL (26 passed; slack, clocks, record failed); `signoff run --release` on the same build: SIGNOFF FAIL with the same three groups |
| Open | clock slew at TT (18 pins, 104.9 ps), port skew (49.8 ps), shift-mode hold on 118 data pins under the release's constraints, partial-load power (83.7%), register skew target (106.3 ps), the routed repair's routing time |

Later commits correct the shift constraints, split the wide clock leaves in the clock-tree stage, fix two make rules and add documents. Run 9 took the clock-tree change through routing from run 8's placement (not a clean run, `runs/run9_clock_leaves.rst`): SIGNOFF FAIL with 27 checks passing, slack met in every mode and corner, clock slew at TT down to 47.1 ps, and port skew up to 69.8 ps on the three stall flops, which the split put one buffer deeper. Run 9 is not released.

Run 10 (`runs/run10_port_registers.rst`) builds the tree from commit `537886c` on a clean build: wide leaves are split into twins at the same depth, and the port registers that lie more than 25 ps from their mean are moved to taps of their own gating domain. Port skew now passes at every corner (41.7 ps at SS, 29.5 ps at TT, against 43.4 ps), the clock slew at TT is 48.9 ps, and hold is met in both modes. Sign-off still gives SIGNOFF FAIL, on 2 setup endpoints at SS (-21.3 ps) from `dfill_addr[6]` into `u_direct_fill.ready_flop`, whose late clock had given that input path its margin before it was balanced. Its routed repair stopped on a router error (the instance lookup that `9c0fafb` fixes), so its final views were made from the filled layout. Run 10 is not released.

## Targets and results

Figures are from run 8 (commit `41b7ee0`) unless the source says otherwise.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack at least 0 at 868 ps | +8.1 ps | sign-off, run 8 |
| Hold at SS and FF, functional mode | slack at least 0 | +19.7 ps at SS, +6.0 ps at FF, with no routed repair | sign-off, run 8 |
| Shift mode at 100 MHz | setup and hold met | setup +4.63 ns; hold -129.9 ps on 118 data pins under the release's constraints, met with the corrected ones | sign-off, run 8 |
| Clock slew at TT | at most 60 ps | 104.9 ps on 18 pins (missed) | sign-off, run 8 |
| Port skew at port registers | at most 43.4 ps | 49.8 ps, 5 registers (missed) | sign-off, run 8 |
| DRC, LVS, routing | no marker, no open or short | 0, pass, 0 | sign-off, run 8 |
| Static IR drop | at most 2% per rail | 1.24% | sign-off, run 8 |
| Equivalence, gate simulation, crossings | pass | pass | sign-off, run 8 |
| Throughput | 46,080 cycles a view | 46,080 | bench `test=workload`, run 8 |
| Latency | at most 22 cycles | 18 | bench `test=workload`, run 8 |
| Coverage | 90% lines and branches | 99.7% lines, 98.6% branches | sign-off, run 8 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | sign-off, run 8 |
| Cells | about 50,000 placed | 65,362 placed, 61,395 synthesized | sign-off, run 8 |
| Outline | 1.5:1 at 52%, die at most 38,702 um2 | core 234.58 x 157.68 um (1.488:1), die 238.90 x 162.00 um (38,701 um2) | sign-off and floorplan check, run 8 |
| Utilization | 52% at the floorplan | 52.0% at the floorplan, 53.2% routed with repair buffers | `scripts/check_floorplan.tcl`, run 8 |
| M7 use | at most two-thirds of tracks | 3.0% with shapes, one track in three reserved | `scripts/m7_tracks.tcl`, run 8 |
| Flops behind clock gates | at least 90% | 97.6% | `scripts/gated_share.sh`, run 8 |
| SLVT share | at most 25% | 0% | `scripts/vt_mix.sh`, run 8 |
| Idle power | at most 15% of full load | 6.6% (1.456 of 22.03 mW) | `make power-figures`, run 8 |
| Partial-load power | at most 65% of full load | 83.7% (18.44 of 22.03 mW, missed) | `make power-figures`, run 8 |
| SRAM power, estimate | 4 mW per SRAM assumed for IR drop | 3.23 mW per SRAM from the typical-only view | `make power-figures`, run 8 |
| Macro clock lead | at most 110 ps at SS, at least 42 ps at FF | 99.3 ps at SS, 52.1 ps at FF | `scripts/clock_tree.sh`, run 8 |
| Register skew | at most 10% of the period | 106.3 ps at SS (missed), 54.3 ps at FF | `scripts/clock_tree.sh`, run 8 |
| Scan shift, 16 chains | every chain shifts, lengths within one flop | pass, 16 chains of 351 to 352 flops, 5,625 in all, one lockup latch | `scripts/scan_shift.sh`, run 8 |
| Four-state reset | no unknown control output | pass on RTL and on the final netlist | `scripts/fourstate.sh`, run 8 |

## Closed and open

Closed in this round: functional hold at FF is met on the extracted layout without a routed repair, with the repair margins set from a measured gap between the global-route estimate and the extraction (`runs/run7_clock_tree_rework.rst`); the macro clock branch is built of buffer stages and its lead stays within the derived bounds at both corners; the routed repair is in the default chain and leaves a layout without misses unchanged; the power windows are found by content, with a dedicated idle run; two surviving mutants are caught by an RTL-only checker (`scripts/bench_internal.sh`); the hand-off views, the M7-aware abstract and the integration notes (`doc/integration.rst`) are built and written.

Open: setup at SS on the input path into the balanced `u_direct_fill.ready_flop` (run 10, -21.3 ps), which the next step can meet by moving port registers only as far as the 43.4 ps window needs; the register skew target (88.0 ps in sign-off's figure for run 10); the partial-load power target; and the routed repair's routing, which still works over the whole die when it has cells to route (runs 6 and 10). Port skew and clock slew are mended in run 10, which is not released. The design review table (`doc/design_review.rst`) holds the findings of a review of the changed clock tree and power windows.

## Use

The test command is

    make ci

which `.ci/run` calls. It checks the generated coefficient tables against the model and runs the model's own tests, runs `signoff run --only lock,design,bench,coverage,mutants`, runs the RTL-only bench checks, takes the flow through global placement and scan stitching, holds the placed database to the floorplan and scan targets and the M7 reservation, runs the four-state reset simulation and `signoff run --early` on the placed database, and shows each own check failing once on a damaged input.

`make signoff` rebuilds the block from synthesis to GDS, the timing views and the hand-off views, runs the whole `signoff run signoff/rebinner.toml`, and then the project's own scripts on the final layout: floorplan and scan targets, M7 tracks, clock-gated share, Vt mix, the power figures with idle and partial-load ratios, clock skew, insertion and macro lead, the scan shift simulation, the four-state simulation of the final netlist, the abstract check, and the damaged-input runs of each. Run 8 took about three hours on 12 threads, two of them to GDS. The stages are `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `global-route`, `route`, `eco` (the routed repair, which fill precedes), `final`, `gds` and `views`, and `make stage-NAME BUILD=...` runs one stage alone on the databases already in a build folder. Outputs go to `build/`, which may be a link to a cache folder.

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
