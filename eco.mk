# ECO rehearsal
# A spare buffer is put on the output net of a register with slack, on a copy
# of the base's final layout in a folder of its own. The change keeps the
# function, so the copy is signed off as the base's design, with the base's
# layers, pins and outline frozen.
ECO_BUILD ?= build/$(DESIGN)-eco
# A configuration register keeps its name through synthesis on every base,
# and its loads have most of the 5 ns configuration clock period to spare.
ECO_REGISTER := u_config_regs.shadow_origin[0]
ECO_SLACK_PS := 100
# A metal-only change leaves every layer below M1 as it was.
ECO_LOWEST_LAYER := M1
ECO_FAULTS := moved new_cell

.PHONY: eco-layout eco-signoff eco-scripts eco-faults

eco-layout: $(ECO_BUILD)/final.gds $(ECO_BUILD)/$(DESIGN)_slow.lib $(ECO_BUILD)/$(DESIGN)_fast.lib

# The change is made on a copy of the base's final layout, since the script
# writes into the database that it reads.
define eco_run
$(eval $(call stamp,$(notdir $(1)),$(BUILD)/final.odb $(BUILD)/final.spef eco/rehearsal.tcl flow/reroute.tcl flow/load.tcl constraints/func.sdc constraints/common.tcl,$(2) $(ECO_REGISTER) $(ECO_SLACK_PS) $(PHYSICAL_CELLS) $(ROUTED_SLOW_LIBS) $(ROUTED_FAST_LIBS)))

$(1)/final.odb $(1)/final.def $(1)/final.v $(1)/final.spef &: $(STAMPS)/$(notdir $(1))
	@mkdir -p $(1)
	cp $(BUILD)/final.odb $(1)/start.odb
	cp $(BUILD)/final.spef $(1)/start.spef
	$$(call run,$(notdir $(1)),env BUILD=$(1) ECO_FAULT=$(2) ECO_REGISTER='$(ECO_REGISTER)' ECO_SLACK_PS=$(ECO_SLACK_PS) $$(ROUTED) $$(OPENROAD) eco/rehearsal.tcl)

$(1)/final.gds: $(1)/final.def
	$$(call stream,$(1),$(notdir $(1))_gds)
endef
$(eval $(call eco_run,$(ECO_BUILD),none))
$(foreach fault,$(ECO_FAULTS),$(eval $(call eco_run,$(ECO_BUILD)-$(fault),$(fault))))

# timing views of the rehearsal, one corner a session
$(ECO_BUILD)/$(DESIGN)_slow.lib $(ECO_BUILD)/$(DESIGN)_fast.lib &: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.spef flow/timing_model.tcl
	$(call run,eco_view_slow,env BUILD=$(ECO_BUILD) $(ROUTED) VIEW_CORNER=slow $(OPENROAD) flow/timing_model.tcl)
	$(call run,eco_view_fast,env BUILD=$(ECO_BUILD) $(ROUTED) VIEW_CORNER=fast $(OPENROAD) flow/timing_model.tcl)

# The sign-off of the rehearsal against the base's final layout, and the
# masks below M1 against the base's GDS.
eco-signoff: $(ECO_BUILD)/final.gds
	status=0; \
	$(PYTHON_EXE) scripts/mask_diff.py $(BUILD)/final.gds $(ECO_BUILD)/final.gds $(ECO_LOWEST_LAYER) > $(ECO_BUILD)/masks.txt || status=1; \
	cat $(ECO_BUILD)/masks.txt; \
	signoff run signoff/$(DESIGN)-eco.toml -D build=$(ECO_BUILD) -D base=$(BUILD) --out build/signoff/$(DESIGN)-eco || status=1; \
	exit $$status

# The frozen check is seen to fail on a copy that moves the used spare and on
# one that adds a new cell instead of using the spare. The moved cell also
# changes masks below M1.
eco-faults: $(foreach fault,$(ECO_FAULTS),$(ECO_BUILD)-$(fault)/final.gds)
	for fault in $(ECO_FAULTS); do \
	  ! signoff run signoff/$(DESIGN)-eco.toml --only frozen -D build=$(ECO_BUILD)-$$fault -D base=$(BUILD) \
	    --out build/signoff/$(DESIGN)-eco-$$fault > $(ECO_BUILD)-$$fault/frozen.txt 2>&1 || exit 1; \
	  grep -E '^FAIL +frozen' $(ECO_BUILD)-$$fault/frozen.txt || exit 1; \
	done
	! $(PYTHON_EXE) scripts/mask_diff.py $(BUILD)/final.gds $(ECO_BUILD)-moved/final.gds $(ECO_LOWEST_LAYER) > $(ECO_BUILD)-moved/masks.txt
	cat $(ECO_BUILD)-moved/masks.txt
	grep -q 'mask_diff: FAIL' $(ECO_BUILD)-moved/masks.txt
	@echo "the frozen check failed on both faulty copies and the mask check on the moved cell, as they must"

# The project's own scripts on the rehearsal. Each is seen to fail on a
# damaged copy of the base in signoff-scripts.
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
	POWER_BUILD=$(ECO_POWER) scripts/power_ratio.sh $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef | tee $(ECO_POWER)/ratio.txt; \
	[ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	POWER_RATIO_TABLE=$(ECO_POWER)/ratio.txt BREAKDOWN_BUILD=$(ECO_POWER) \
	  scripts/power_breakdown.sh $(ECO_POWER) $(ECO_BUILD)/final.spef || status=1; \
	$(MAKE) -k scan-shift fourstate-netlist DATABASE=$(ECO_BUILD)/final.odb || status=1; \
	exit $$status
