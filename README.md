# Rebinner

The rebinner is the helical z-filter of a CT reconstruction accelerator. It takes projection data that has been rebinned in-plane to parallel geometry, reads the detector rows around each output position in the direct view and in the conjugate view half a rotation away, weights them with a slice-sensitivity kernel scaled by the helical pitch, and sends two normalized 16-bit samples a cycle to the backprojectors. It is hardened flat on ASAP7 at 1.152 GHz (868 ps) with eight `fakeram_256x128` view-buffer macros, fine-grained clock gating and operand isolation.

![routed layout](runs/final.png)

The picture shows the routed layout of run 4, metal M2 to M7: the macro row along the north edge with the power grid over it, and the logic band below.

**The block is not signed off.** The whole sign-off run on run 4's layout, with the corrected shift-mode constraints, gives SIGNOFF OPEN: 26 checks pass, and hold at FF (8 endpoints, -4.2 ps) and the clock slew of one leaf (4 pins, 77.6 ps) are open. Their routed repair stopped in detailed routing (run 5). The partial-load power target and the macro clock lead at FF are missed too. Every open item stands in `signoff/pending` with its figure, and the run's figures are in `runs/signoff.csv`.

The RTL is frozen at commit `f0b116d` (see the specification, RTL freeze). After it an RTL change needs a reason from a report, the review table or a failing test, written in its commit message.

## Targets and results

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV | slack at least 0 at 868 ps | +21.8 ps | sign-off, run 4 (`f0b116d`) |
| Hold at SS and FF | slack at least 0 | +8.5 ps at SS, -4.2 ps at FF (missed, 8 endpoints) | sign-off, run 4 |
| Shift mode at 100 MHz | setup and hold met | setup +4,637 ps, hold met but for the same 8 scan-in pins as in the functional mode at FF | sign-off, run 4, corrected shift constraints |
| Clock slew at TT | at most 60 ps | 77.6 ps on 4 pins (missed) | sign-off, run 4 |
| DRC, LVS, routing | no marker, no open or short | 0, pass, 0 | sign-off, run 4 |
| Static IR drop | at most 2% per rail | 1.27% | sign-off, run 4 |
| Equivalence, gate simulation | pass | pass | sign-off, run 4 |
| Throughput | 46,080 cycles a view | 46,080 | bench `test=workload`, sign-off run 4 |
| Latency | at most 22 cycles | 18 | bench `test=workload`, sign-off run 4 |
| Coverage | 90% lines and branches | 99.7% lines, 98.6% branches | sign-off, run 4 |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | sign-off, run 4 |
| Cells | about 50,000 placed | 63,172 placed, 61,395 synthesized | sign-off, run 4 |
| Outline | 1.5:1 at 52% | core 234.58 x 157.68 um (1.488:1), die 238.90 x 162.00 um | floorplan, run 4 |
| Utilization | 52% at the floorplan | 52.0% at the floorplan, 53.0% routed | `scripts/check_floorplan.tcl`, run 4 |
| M7 use | at most two-thirds of tracks | 3.1% with shapes, one track in three reserved | `scripts/m7_tracks.tcl`, run 4 |
| Flops behind clock gates | at least 90% | 97.6% | `scripts/gated_share.sh`, run 4 |
| SLVT share | at most 25% | 0% | `scripts/vt_mix.sh`, run 4 |
| Idle power | at most 15% of full load | 9.1% | `scripts/power_ratio.sh`, run 4 netlist and SPEF |
| Partial-load power | at most 65% of full load | 73.0% (missed) | `scripts/power_ratio.sh`, run 4 netlist and SPEF |
| Macro clock lead | about 60 ps | 64.5 ps at SS, 18.0 ps at FF (missed) | `scripts/clock_tree.sh`, run 4 |
| Register skew | at most 10% of the period | 79.4 ps at SS, 46.2 ps at FF | `scripts/clock_tree.sh`, run 4 |
| Scan shift, 16 chains | every chain shifts, lengths within one flop | pass, 351 to 352 flops a chain, 5,625 in all | `scripts/scan_shift.sh`, run 4 final netlist |
| Four-state reset | no unknown control output | pass on RTL and on the final netlist | `scripts/fourstate.sh`, run 4 |

## Use

The test command is

    make ci

which `.ci/run` calls. It checks the generated coefficient tables against the model and runs the model's own tests, runs `signoff run --only lock,design,bench,coverage,mutants`, takes the flow through global placement and scan stitching, holds the placed database to the floorplan and scan targets and the M7 reservation, runs the four-state reset simulation and `signoff run --early` on the placed database, and shows each own check failing once on a damaged input.

`make signoff` rebuilds the block from synthesis to GDS and the timing views, runs the whole `signoff run signoff/rebinner.toml`, and then the project's own scripts on the final layout: floorplan and scan targets, M7 tracks, clock-gated share, Vt mix, idle and partial-load power, clock skew, insertion and macro lead, the scan shift simulation, the four-state simulation of the final netlist, and the damaged-input runs of each. It takes about two and a half hours on 14 threads. The stages are `make synth`, `scan`, `floorplan`, `pdn`, `place`, `cts`, `global-route`, `route`, `final` (with fill), `gds` and `views`, and `make eco` runs the routed repair on the filled layout (run 5, not yet in the default chain), and `make stage-NAME BUILD=...` runs one stage alone on the databases already in a build folder. Outputs go to `build/`, which may be a link to a cache folder.

The hand-off views are `build/rebinner/final.gds`, `final.lef`, `final.v`, `final.spef`, `final.def` and the timing views `rebinner_slow.lib` and `rebinner_fast.lib`, written one corner a session and without the input drivers. The constraints are `constraints/func.sdc` and `constraints/shift.sdc`. SRAM power and every path through an SRAM rest on the typical-only `fakeram_256x128` view and are estimates.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, GNU make, jq and Python 3 with NumPy. The ASAP7 platform and the flow's GDS merge script are read from `$FLOW_HOME`.

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | specification with floorplan and clock tree, interface, design review, power measurement |
| `rtl/` | SystemVerilog, one module per file; `rebinner_tables_pkg.sv` is generated by `model/gen_tables.py` |
| `model/` | bit-exact reference model and the table generator |
| `tb/` | top-level testbench and its reference package; `tb/models/` holds simulation models of the macro and the clock gate |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their settings |
| `scripts/` | own checks: floorplan, M7 tracks, clock gating, Vt mix, power ratios, clock tree, scan shift, four-state reset, layout pictures |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records, `signoff.csv` and pictures |
| `tests/` | test inputs written by the project (`cases/`) and harnesses |
