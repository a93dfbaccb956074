# metal revision 1
# The saturation flags are made on a copy of the base's final layout in a
# folder of its own. The RTL, model and bench of revision 1 are the base's
# with eco/saturation.patch applied, in a copy in that folder, and the
# design file there names the copies.
ECO_BUILD ?= build/$(DESIGN)-eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCH := eco/saturation.patch
ECO_COPIED := $(sort $(shell find rtl model tb tests/cases -type f -not -name '*.pyc' 2>/dev/null)) design.json flow/metal_revision.sv
ECO_RTL_FILES = $(shell jq -r '.files[]' $(ECO_SOURCE)/design.json 2>/dev/null)
# a net to the core's flags longer than this gets a spare buffer at the lane
ECO_BUFFER_UM := 40
# Hold at a new flop is judged before routing, and mended with spare buffers.
# The margin covers the later arrival at the leaves that the new flops load.
ECO_FLAG_HOLD_PS := 5
ECO_HOLD_BUFFERS := 4
# A metal-only change leaves every layer below M1 as it was.
ECO_LOWEST_LAYER := M1
ECO_FAULTS := moved new_cell

.PHONY: eco-source eco-synth eco-layout eco-signoff eco-scripts eco-scripts-fail eco-faults eco-bench

eco-source: $(ECO_SOURCE)/design.json
eco-synth: $(ECO_BUILD)/1_synth.v
eco-layout: $(ECO_BUILD)/final.gds $(ECO_BUILD)/$(DESIGN)_slow.lib $(ECO_BUILD)/$(DESIGN)_fast.lib

$(eval $(call stamp,eco_source,$(ECO_PATCH) $(ECO_COPIED)))

$(ECO_SOURCE)/design.json: $(STAMPS)/eco_source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPIED) $(ECO_SOURCE)
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	$(PYTHON) scripts/eco_design.py $(ECO_SOURCE)

# the reference netlist of revision 1, from the patched RTL and the
# revision's own synthesis view of the metal revision
$(eval $(call stamp,eco_synth,$(ECO_SOURCE)/design.json $(SLOW_LIBS) $(MACRO_LIB) $(ADDER_MAP) flow/synth.tcl,$(VT_FLAVORS) $(ABC_DELAY_PS) $(DONT_USE) $(DRIVER_CELL) $(PORT_LOAD_FF) $(TIE_HIGH) $(TIE_LOW)))

$(ECO_BUILD)/1_synth.v: $(STAMPS)/eco_synth | $(SYNTH_LIBS)
	$(call run,eco_synth,env BUILD=$(ECO_BUILD) RTL_FILES='$(ECO_RTL_FILES)' $(YOSYS) -c flow/synth.tcl)

# The change is made on a copy of the base's final layout, since the script
# writes into the database that it reads.
define eco_run
$(eval $(call stamp,$(notdir $(1)),$(BUILD)/final.odb $(BUILD)/final.spef eco/saturation.tcl flow/reroute.tcl flow/load.tcl constraints/func.sdc constraints/common.tcl,$(2) $(ECO_BUFFER_UM) $(ECO_FLAG_HOLD_PS) $(ECO_HOLD_BUFFERS) $(PHYSICAL_CELLS) $(ROUTED_SLOW_LIBS) $(ROUTED_FAST_LIBS)))

$(1)/final.odb $(1)/final.def $(1)/final.v $(1)/final.spef &: $(STAMPS)/$(notdir $(1))
	@mkdir -p $(1)
	cp $(BUILD)/final.odb $(1)/start.odb
	cp $(BUILD)/final.spef $(1)/start.spef
	$$(call run,$(notdir $(1)),env BUILD=$(1) ECO_FAULT=$(2) ECO_BUFFER_UM=$(ECO_BUFFER_UM) ECO_FLAG_HOLD_PS=$(ECO_FLAG_HOLD_PS) ECO_HOLD_BUFFERS=$(ECO_HOLD_BUFFERS) $$(ROUTED) $$(OPENROAD) eco/saturation.tcl)

$(1)/final.gds: $(1)/final.def
	$$(call stream,$(1),$(notdir $(1))_gds)
endef
$(eval $(call eco_run,$(ECO_BUILD),none))
$(foreach fault,$(ECO_FAULTS),$(eval $(call eco_run,$(ECO_BUILD)-$(fault),$(fault))))

# timing views of revision 1, one corner a session
$(ECO_BUILD)/$(DESIGN)_slow.lib $(ECO_BUILD)/$(DESIGN)_fast.lib &: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef flow/timing_model.tcl
	$(call run,eco_view_slow,env BUILD=$(ECO_BUILD) $(ROUTED) VIEW_CORNER=slow $(OPENROAD) flow/timing_model.tcl)
	$(call run,eco_view_fast,env BUILD=$(ECO_BUILD) $(ROUTED) VIEW_CORNER=fast $(OPENROAD) flow/timing_model.tcl)

# the bench of revision 1 on its RTL, as CI runs it, and with the checks
# inside the design
eco-bench: $(ECO_SOURCE)/design.json
	signoff run signoff/$(DESIGN)-eco.toml --only design,bench --out build/signoff/$(DESIGN)-eco-bench
	DESIGN_JSON=$(ECO_SOURCE)/design.json BENCH_BUILD=build/bench-internal-eco scripts/bench_internal.sh

# The sign-off of revision 1 against the base's final layout, and the masks
# below M1 against the base's GDS.
eco-signoff: $(ECO_BUILD)/final.gds $(ECO_BUILD)/1_synth.v
	status=0; \
	$(PYTHON_EXE) scripts/mask_diff.py $(BUILD)/final.gds $(ECO_BUILD)/final.gds $(ECO_LOWEST_LAYER) > $(ECO_BUILD)/masks.txt || status=1; \
	cat $(ECO_BUILD)/masks.txt; \
	signoff run signoff/$(DESIGN)-eco.toml --out build/signoff/$(DESIGN)-eco || status=1; \
	exit $$status

# The frozen check is seen to fail on a copy that moves a used spare and on
# one that adds a new cell in place of a filler. The moved cell also changes
# masks below M1.
eco-faults: $(foreach fault,$(ECO_FAULTS),$(ECO_BUILD)-$(fault)/final.gds) $(ECO_BUILD)/1_synth.v
	for fault in $(ECO_FAULTS); do \
	  ! signoff run signoff/$(DESIGN)-eco.toml --only frozen -D build=$(ECO_BUILD)-$$fault \
	    --out build/signoff/$(DESIGN)-eco-$$fault > $(ECO_BUILD)-$$fault/frozen.txt 2>&1 || exit 1; \
	  grep -E '^FAIL +frozen' $(ECO_BUILD)-$$fault/frozen.txt || exit 1; \
	done
	! $(PYTHON_EXE) scripts/mask_diff.py $(BUILD)/final.gds $(ECO_BUILD)-moved/final.gds $(ECO_LOWEST_LAYER) > $(ECO_BUILD)-moved/masks.txt
	grep 'mask_diff: FAIL' $(ECO_BUILD)-moved/masks.txt
	@echo "the frozen check failed on both faulty copies and the mask check on the moved cell, as they must"

# the project's own scripts on revision 1, each of which counts the used
# spares with the design's cells
ECO_POWER := $(ECO_BUILD)/power
eco-scripts: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef $(ECO_BUILD)/final.v
	status=0; \
	DATABASE=$(ECO_BUILD)/final.odb $(OR_CHECK) scripts/check_floorplan.tcl || status=1; \
	DATABASE=$(ECO_BUILD)/final.odb $(OR_CHECK) scripts/m7_tracks.tcl || status=1; \
	scripts/gated_share.sh $(ECO_BUILD)/final.odb || status=1; \
	scripts/vt_mix.sh $(ECO_BUILD)/final.odb || status=1; \
	SPARE_INPUT=$(ECO_BUILD)/final.odb SPARE_REACH_UM=$(SPARE_REACH_UM) SPARE_MAP=$(ECO_BUILD)/spare_map.txt \
	  $(OR_CHECK) scripts/spare_cells.tcl || status=1; \
	scripts/clock_tree.sh $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef || status=1; \
	mkdir -p $(ECO_POWER); \
	DESIGN_JSON=$(ECO_SOURCE)/design.json POWER_BUILD=$(ECO_POWER) \
	  scripts/power_ratio.sh $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef | tee $(ECO_POWER)/ratio.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	DESIGN_JSON=$(ECO_SOURCE)/design.json POWER_RATIO_TABLE=$(ECO_POWER)/ratio.txt BREAKDOWN_BUILD=$(ECO_POWER) \
	  scripts/power_breakdown.sh $(ECO_POWER) $(ECO_BUILD)/final.spef || status=1; \
	scripts/scan_shift.sh $(ECO_BUILD)/final.odb || status=1; \
	scripts/fourstate.sh $(ECO_BUILD)/final.odb +metal_revision=1 || status=1; \
	$(MAKE) eco-scripts-fail || status=1; \
	exit $$status

# The four-state check is seen to fail on a copy of revision 1 in which the
# register-side flag flop of lane 0 takes its data from a spare flop that is
# never clocked.
eco-scripts-fail: $(ECO_BUILD)/final.odb $(ECO_SOURCE)/design.json
	@mkdir -p build/checks
	SOURCE=$(ECO_BUILD)/final.odb TARGET=build/checks/saturation_unreset.odb $(OR_CHECK) tests/cases/saturation_unreset.tcl > build/checks/saturation_damage.log
	! scripts/fourstate.sh build/checks/saturation_unreset.odb +metal_revision=1 > build/checks/saturation_unreset.log 2>&1
	grep -q 'SATURATION read .* with unknown bits' build/checks/saturation_unreset.log
	@echo "four-state check failed on revision 1 with an unclocked flag source, as it must"
