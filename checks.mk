OR_CHECK := openroad -no_init -no_splash -exit -threads $(THREADS)
PYTHON ?= /usr/bin/python3

.PHONY: ci function model-test checks check-floorplan check-m7 fourstate check-scripts-fail early-placed

# landing checks, about 20 minutes on 4 threads
ci: model model-test function ci-flow checks early-placed check-scripts-fail

model-test:
	$(PYTHON) model/test_model.py

function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out build/signoff/$(DESIGN)-function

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
check-scripts-fail: $(BUILD)/4_pdn.odb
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
	@echo "own checks failed on every damaged input, as they must"
