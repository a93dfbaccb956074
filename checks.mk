OR_CHECK := openroad -no_init -no_splash -exit -threads $(THREADS)
PYTHON ?= /usr/bin/python3

.PHONY: ci ci-parts function bench-internal bench-faults model-test checks check-floorplan check-m7 fourstate check-scripts-fail early-placed

# landing checks; the function checks and the flow run side by side
ci:
	$(MAKE) -j3 ci-parts

ci-parts: model model-test function bench-internal bench-faults ci-flow checks early-placed check-scripts-fail

model-test:
	$(PYTHON) model/test_model.py

# checks inside the design that the sign-off bench may not make, on RTL, and a bench built without
# the expected ID revision fields, which must fail
bench-internal:
	scripts/bench_internal.sh
	@mkdir -p build/checks
	jq 'del(.bench.defines) | .bench.plusargs = [.bench.plusargs[] | select(startswith("+test=idle "))]' design.json \
	  > build/checks/no_revision.json
	! BENCH_BUILD=build/checks/no-revision scripts/bench_internal.sh rtl build/checks/no_revision.json > build/checks/no_revision.log
	grep -q 'BENCH FAIL idle: no expected ID revision fields' build/checks/no-revision/run.test=idle,seed=10.log

# faulty copies of the RTL that the sign-off bench must catch, each by its listed runs
bench-faults:
	scripts/bench_faults.sh tests/cases/stale_weights_catches.txt

function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/$(DESIGN)-function

checks: check-floorplan check-m7 fourstate

check-floorplan: $(BUILD)/4_pdn.odb $(BUILD)/5_2_scan_stitch.odb
	DATABASE=$(BUILD)/4_pdn.odb STAGE=floorplan $(OR_CHECK) scripts/check_floorplan.tcl
	DATABASE=$(BUILD)/5_2_scan_stitch.odb $(OR_CHECK) scripts/check_floorplan.tcl

check-m7: $(BUILD)/5_2_scan_stitch.odb
	DATABASE=$(BUILD)/5_2_scan_stitch.odb $(OR_CHECK) scripts/m7_tracks.tcl

fourstate:
	scripts/fourstate.sh design.json

early-placed: $(BUILD)/5_2_scan_stitch.odb
	signoff run signoff/$(DESIGN).toml --early $< --out build/signoff/$(DESIGN)-early

# each own check is seen to fail on a damaged input
check-scripts-fail: $(BUILD)/4_pdn.odb | fourstate
	@mkdir -p build/checks
	SOURCE=$(BUILD)/4_pdn.odb TARGET=build/checks/unmirrored_macro.odb $(OR_CHECK) tests/cases/unmirrored_macro.tcl > build/checks/damage.log
	! DATABASE=build/checks/unmirrored_macro.odb STAGE=floorplan $(OR_CHECK) scripts/check_floorplan.tcl > build/checks/unmirrored_macro.log
	grep -q '^macros: FAIL' build/checks/unmirrored_macro.log
	! DATABASE=$(BUILD)/4_pdn.odb $(OR_CHECK) scripts/check_floorplan.tcl > build/checks/unstitched.log
	grep -q '^chains: FAIL' build/checks/unstitched.log
	SOURCE=$(BUILD)/4_pdn.odb TARGET=build/checks/strap_on_reserved_track.odb $(OR_CHECK) tests/cases/strap_on_reserved_track.tcl >> build/checks/damage.log
	! DATABASE=build/checks/strap_on_reserved_track.odb $(OR_CHECK) scripts/m7_tracks.tcl > build/checks/strap.log
	grep -q 'reserved tracks are not free' build/checks/strap.log
	! scripts/fourstate.sh design.json +unknown_request > build/checks/unknown_request.log 2>&1
	grep -q 'control output unknown' build/checks/unknown_request.log
	SOURCE=$(BUILD)/4_pdn.odb PLAN=$(PIN_PLAN) TARGET=build/checks/pin_moved.txt $(OR_CHECK) tests/cases/pin_moved_one_track.tcl >> build/checks/damage.log
	! PIN_PLAN=build/checks/pin_moved.txt DATABASE=$(BUILD)/4_pdn.odb STAGE=floorplan $(OR_CHECK) scripts/check_floorplan.tcl > build/checks/pin_moved.log
	grep -q '^plan: FAIL, out_data\[0\] is M4' build/checks/pin_moved.log
	@# the floorplan stage on a plan with one port left out and one entry for no port
	mkdir -p build/checks/pin_plan_stage
	ln -sfn $(abspath $(BUILD)/2_scan.odb) build/checks/pin_plan_stage/2_scan.odb
	sed '0,/^out_valid /s/^out_valid .*/no_such_port         east  M4    238.812    21.360   238.896    21.384/' $(PIN_PLAN) > build/checks/pin_plan_wrong.txt
	! BUILD=build/checks/pin_plan_stage PIN_PLAN=build/checks/pin_plan_wrong.txt $(OPENROAD) flow/floorplan.tcl > build/checks/pin_plan_wrong.log 2>&1
	grep -q 'port out_valid has no entry; entry no_such_port names no port' build/checks/pin_plan_wrong.log
	@echo "own checks failed on every damaged input, as they must"

# sign-off
# The command's own run, then the project's scripts on the final layout,
# every one of them even when an earlier one fails, and the same for the ECO
# rehearsal and its faulty copies.
.PHONY: signoff signoff-scripts final-floorplan final-m7 final-gated final-vt final-spares final-power final-clock-tree
FINAL_DB := $(BUILD)/final.odb
FINAL_SPEF := $(BUILD)/final.spef
FINAL_NETLIST := $(BUILD)/final.v

signoff: $(BUILD)/final.gds $(BUILD)/$(DESIGN)_slow.lib $(BUILD)/$(DESIGN)_fast.lib eco-layout handoff
	status=0; \
	signoff run signoff/$(DESIGN).toml --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) -k signoff-scripts || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) -k eco-scripts eco-faults || status=1; \
	exit $$status

signoff-scripts: check-floorplan final-floorplan final-m7 final-gated final-vt final-spares final-power final-clock-tree scan-shift fourstate-netlist netlist-checks-fail final-scripts-fail handoff-check-fail power-breakdown-fail

final-floorplan: $(FINAL_DB)
	DATABASE=$(FINAL_DB) $(OR_CHECK) scripts/check_floorplan.tcl

final-m7: $(FINAL_DB)
	DATABASE=$(FINAL_DB) $(OR_CHECK) scripts/m7_tracks.tcl

final-gated: $(FINAL_DB)
	scripts/gated_share.sh $(FINAL_DB)

final-vt: $(FINAL_DB)
	scripts/vt_mix.sh $(FINAL_DB)

# every register within reach of a spare group, and the group map
final-spares: $(FINAL_DB)
	SPARE_INPUT=$(FINAL_DB) SPARE_REACH_UM=$(SPARE_REACH_UM) SPARE_MAP=$(BUILD)/spare_map.txt $(OR_CHECK) scripts/spare_cells.tcl

# the power figures for hand-off, judged against the ratio targets
final-power: power-figures
	! grep -q 'FAIL' $(POWER_FIGURES)/ratio.txt

final-clock-tree: $(FINAL_DB) $(FINAL_SPEF)
	scripts/clock_tree.sh $(FINAL_DB) $(FINAL_SPEF)

# netlist checks
# Each takes NETLIST (Verilog) or DATABASE (written out first), and the final database without either.
.PHONY: scan-shift fourstate-netlist netlist-checks-fail
netlist_input = $(or $(NETLIST),$(DATABASE),$(BUILD)/final.odb)

scan-shift:
	scripts/scan_shift.sh $(netlist_input)

fourstate-netlist:
	scripts/fourstate.sh $(netlist_input)

# a flop taken off chain 11, a saturation flag with its data tied low, and an
# unknown register request at gate level
netlist-checks-fail: $(BUILD)/5_2_scan_stitch.odb
	@mkdir -p build/checks
	SOURCE=$< TARGET=build/checks/scan_flop_bypassed.odb $(OR_CHECK) tests/cases/scan_flop_bypassed.tcl > build/checks/scan_damage.log
	! scripts/scan_shift.sh build/checks/scan_flop_bypassed.odb > build/checks/scan_flop_bypassed.log 2>&1
	grep -q -E 'SCAN FAIL: chains (hold|of .* not balanced)' build/checks/scan_flop_bypassed.log
	SOURCE=$< TARGET=build/checks/saturation_flag_tied.odb $(OR_CHECK) tests/cases/saturation_flag_tied.tcl >> build/checks/scan_damage.log
	! scripts/scan_shift.sh build/checks/saturation_flag_tied.odb > build/checks/saturation_flag_tied.log 2>&1
	grep -q 'SCAN FAIL: capture .* u_config_sync.saturation\[1\] 0, not 1' build/checks/saturation_flag_tied.log
	! scripts/fourstate.sh $< +unknown_request > build/checks/unknown_request_netlist.log 2>&1
	grep -q 'control output unknown' build/checks/unknown_request_netlist.log
	@echo "netlist checks failed on every damaged input, as they must"

# the final-layout scripts fail on damaged inputs too
.PHONY: final-scripts-fail
final-scripts-fail: $(FINAL_DB) $(FINAL_SPEF) $(FINAL_NETLIST)
	@mkdir -p build/checks
	SOURCE=$(FINAL_DB) TARGET=build/checks/macro_clock_cut.odb $(OR_CHECK) tests/cases/macro_clock_cut.tcl > build/checks/clock_damage.log
	! scripts/clock_tree.sh build/checks/macro_clock_cut.odb $(FINAL_SPEF) > build/checks/macro_clock_cut.log 2>&1
	grep -q 'without an arrival' build/checks/macro_clock_cut.log
	sed 's/_ASAP7_75t_L\b/_ASAP7_75t_SL/g' $(FINAL_NETLIST) > build/checks/all_slvt.v
	! scripts/vt_mix.sh build/checks/all_slvt.v > build/checks/all_slvt.log 2>&1
	grep -q 'FAIL, above the target' build/checks/all_slvt.log
	SOURCE=$(FINAL_DB) TARGET=build/checks/clock_gates_bypassed.odb $(OR_CHECK) tests/cases/clock_gates_bypassed.tcl >> build/checks/clock_damage.log
	! scripts/gated_share.sh build/checks/clock_gates_bypassed.odb > build/checks/clock_gates_bypassed.log 2>&1
	grep -q 'gated_share: FAIL' build/checks/clock_gates_bypassed.log
	SOURCE=$(FINAL_DB) TARGET=build/checks/spare_group_removed.odb $(OR_CHECK) tests/cases/spare_group_removed.tcl >> build/checks/clock_damage.log
	! SPARE_INPUT=build/checks/spare_group_removed.odb SPARE_REACH_UM=$(SPARE_REACH_UM) SPARE_MAP=build/checks/spare_map.txt \
	  $(OR_CHECK) scripts/spare_cells.tcl > build/checks/spare_group_removed.log
	grep -q 'spare_cells: FAIL' build/checks/spare_group_removed.log
	SOURCE=$(FINAL_DB) TARGET=build/checks/spare_group_spent.odb $(OR_CHECK) tests/cases/spare_group_spent.tcl >> build/checks/clock_damage.log
	! SPARE_INPUT=build/checks/spare_group_spent.odb SPARE_REACH_UM=$(SPARE_REACH_UM) SPARE_MAP=build/checks/spare_map_spent.txt \
	  $(OR_CHECK) scripts/spare_cells.tcl > build/checks/spare_group_spent.log
	grep -q 'spare_cells: FAIL' build/checks/spare_group_spent.log
	@echo "final-layout scripts failed on every damaged input, as they must"
