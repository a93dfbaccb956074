SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include flow/settings.mk
include checks.mk
include handoff.mk
include power.mk

RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(sort $(wildcard rtl/*.sv)))
SYNTH_LIBS := $(addprefix $(BUILD)/lib/,$(notdir $(SLOW_LIBS:.gz=)))
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs

export DESIGN BUILD THREADS PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_MASTER MACRO_LEF MACRO_LIB
export SLOW_LIBS FAST_LIBS SYNTH_LIBS RTL_FILES
export CLOCK_PERIOD_PS ABC_DELAY_PS DRIVER_CELL PORT_LOAD_FF DONT_USE TIE_HIGH TIE_LOW ADDER_MAP
export SCAN_CHAINS LOCKUP_CELL SYNC_FIRST_STAGE
export CORE_WIDTH_UM CORE_HEIGHT_UM FLOORPLAN_UTILIZATION_LIMIT PIN_PLAN CORE_MARGIN_UM SITE TAP_CELL TAP_DISTANCE_UM MACRO_HALO_UM M7_RESERVED_PERIOD
export PLACE_DENSITY SPARE_PITCH_UM SPARE_REACH_UM SPARE_TIE SPARE_TIE_PIN SPARE_GROUP CTS_BUFFER CLOCK_LEAF_BUFFER CLOCK_TRUNK_LEVELS CLOCK_LEAF_SINKS CLOCK_LEAF_DIAMETER_UM CLOCK_GATE_LEAVES CLOCK_GATE_DIAMETER_UM CLOCK_SLEW_PS CLOCK_BALANCE_PS PORT_DATA_INPUTS PORT_SKEW_TARGET_PS PORT_TAP_REACH_UM PORT_TAP_SLEW_PS CLOCK_LEAF_DELAY_PS CTS_HOLD_MARGIN_PS HOLD_MARGIN_PS HOLD_SETUP_MARGIN_PS HOLD_CELLS CLOCK_LAYERS MACRO_CLOCK_LEAD_PS SETUP_MARGIN_PS MAX_UTILIZATION
export ROUTE_ADJUSTMENT FILL_CELLS PHYSICAL_CELLS RCX_RULES ECO_HOLD_MARGIN_PS ECO_ROUTE_ATTEMPTS
export SWAP_VT_FLAVORS SWAP_LEFS ECO_SWAP_HOLD_MARGIN_PS ECO_SWAP_SETUP_GUARD_PS ECO_SWAP_ROUNDS ECO_SKEW_TARGET_PS ECO_MACRO_LEAD_PS MACRO_LEAD_LIMIT_PS
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit
# stages from the routed repair on, which may hold cells of every flavor
ROUTED := env SLOW_LIBS='$(ROUTED_SLOW_LIBS)' FAST_LIBS='$(ROUTED_FAST_LIBS)'
YOSYS := yosys

.PHONY: model bench synth scan floorplan pdn global-place place cts global-route route eco final views gds early ci-flow FORCE

model:
	python3 model/gen_tables.py --check

bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out build/signoff/$(DESIGN)-bench

synth: $(BUILD)/1_synth.v
scan: $(BUILD)/2_scan.odb
floorplan: $(BUILD)/3_floorplan.odb
pdn: $(BUILD)/4_pdn.odb
global-place: $(BUILD)/5_1_global_place.odb
place: $(BUILD)/5_place.odb $(BUILD)/5_place.png
cts: $(BUILD)/6_cts.odb
global-route: $(BUILD)/7_global_route.odb
eco: $(BUILD)/10_eco.odb
route: $(BUILD)/8_route.odb
final: $(BUILD)/final.odb
views: $(BUILD)/$(DESIGN)_slow.lib $(BUILD)/$(DESIGN)_fast.lib
gds: $(BUILD)/final.gds

# CI runs the flow through global placement and scan stitching, and the
# checks on the stitched database.
ci-flow: $(BUILD)/5_2_scan_stitch.odb
	$(call run,check,$(OPENROAD) flow/check_placed.tcl)

early: $(BUILD)/5_place.odb
	signoff run signoff/$(DESIGN).toml --early $<

# content stamps
# A stamp holds the checksums of a stage's input files and the values of its
# settings, and is only rewritten when they change, so a stage reruns on a
# change of content and never on a touched file.
define stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Each stage logs to its own file and appends its run time.
define run
	@mkdir -p $(LOGS)
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

$(eval $(call stamp,synth,$(RTL_FILES) $(SLOW_LIBS) $(MACRO_LIB) $(ADDER_MAP) flow/synth.tcl flow/metal_revision.sv,$(RTL_FILES) $(VT_FLAVORS) $(ABC_DELAY_PS) $(DONT_USE) $(DRIVER_CELL) $(PORT_LOAD_FF) $(TIE_HIGH) $(TIE_LOW)))
$(eval $(call stamp,scan,$(BUILD)/1_synth.v flow/scan_swap.tcl flow/load.tcl))
$(eval $(call stamp,floorplan,$(BUILD)/2_scan.odb flow/floorplan.tcl flow/load.tcl $(PIN_PLAN),$(CORE_WIDTH_UM) $(CORE_HEIGHT_UM) $(FLOORPLAN_UTILIZATION_LIMIT) $(CORE_MARGIN_UM) $(SITE) $(TAP_CELL) $(TAP_DISTANCE_UM) $(MACRO_HALO_UM) $(M7_RESERVED_PERIOD)))
$(eval $(call stamp,pdn,$(BUILD)/3_floorplan.odb flow/pdn.tcl flow/load.tcl,$(M7_RESERVED_PERIOD)))
$(eval $(call stamp,global_place,$(BUILD)/4_pdn.odb flow/global_place.tcl flow/load.tcl $(PIN_PLAN) constraints/func.sdc constraints/common.tcl,$(PLACE_DENSITY) $(DONT_USE)))
$(eval $(call stamp,scan_stitch,$(BUILD)/5_1_global_place.odb flow/scan_stitch.tcl flow/load.tcl,$(SCAN_CHAINS) $(LOCKUP_CELL) $(SYNC_FIRST_STAGE)))
$(eval $(call stamp,resize,$(BUILD)/5_2_scan_stitch.odb flow/resize.tcl flow/spare_cells.tcl flow/load.tcl constraints/func.sdc constraints/common.tcl,$(DONT_USE) $(TIE_HIGH) $(TIE_LOW) $(MACRO_HALO_UM) $(SPARE_PITCH_UM) $(SPARE_REACH_UM) $(SPARE_TIE) $(SPARE_TIE_PIN) $(SPARE_GROUP)))
$(eval $(call stamp,detail_place,$(BUILD)/5_3_resize.odb flow/detail_place.tcl flow/load.tcl constraints/func.sdc constraints/common.tcl))
$(eval $(call stamp,cts,$(BUILD)/5_place.odb flow/cts.tcl flow/load.tcl constraints/func.sdc constraints/common.tcl $(FAST_LIBS),$(CTS_BUFFER) $(CLOCK_LEAF_BUFFER) $(CLOCK_TRUNK_LEVELS) $(CLOCK_LEAF_SINKS) $(CLOCK_LEAF_DIAMETER_UM) $(CLOCK_GATE_LEAVES) $(CLOCK_GATE_DIAMETER_UM) $(CLOCK_SLEW_PS) $(CLOCK_BALANCE_PS) $(PORT_DATA_INPUTS) $(PORT_SKEW_TARGET_PS) $(PORT_TAP_REACH_UM) $(PORT_TAP_SLEW_PS) $(CLOCK_LEAF_DELAY_PS) $(CTS_HOLD_MARGIN_PS) $(HOLD_CELLS) $(SETUP_MARGIN_PS) $(MAX_UTILIZATION) $(DONT_USE) $(CLOCK_LAYERS) $(MACRO_CLOCK_LEAD_PS)))
$(eval $(call stamp,global_route,$(BUILD)/6_cts.odb flow/global_route.tcl flow/wire_rc.tcl flow/load.tcl constraints/func.sdc constraints/common.tcl,$(ROUTE_ADJUSTMENT) $(HOLD_MARGIN_PS) $(HOLD_SETUP_MARGIN_PS) $(HOLD_CELLS) $(SETUP_MARGIN_PS) $(MAX_UTILIZATION) $(CLOCK_LAYERS)))
$(eval $(call stamp,detail_route,$(BUILD)/7_global_route.odb flow/detail_route.tcl flow/load.tcl))
$(eval $(call stamp,fill,$(BUILD)/8_route.odb flow/fill.tcl flow/load.tcl,$(FILL_CELLS) $(RCX_RULES)))
$(eval $(call stamp,eco,$(BUILD)/9_fill.odb $(BUILD)/9_fill.spef flow/eco.tcl flow/reroute.tcl flow/load.tcl constraints/func.sdc constraints/common.tcl $(SWAP_LEFS),$(ECO_HOLD_MARGIN_PS) $(SETUP_MARGIN_PS) $(MAX_UTILIZATION) $(FILL_CELLS) $(RCX_RULES) $(ECO_ROUTE_ATTEMPTS) $(ROUTED_SLOW_LIBS) $(ROUTED_FAST_LIBS) $(ECO_SWAP_HOLD_MARGIN_PS) $(ECO_SWAP_SETUP_GUARD_PS) $(ECO_SWAP_ROUNDS) $(ECO_SKEW_TARGET_PS) $(ECO_MACRO_LEAD_PS) $(MACRO_LEAD_LIMIT_PS) $(PORT_TAP_SLEW_PS) $(SWAP_VT_FLAVORS)))
$(eval $(call stamp,final,$(BUILD)/10_eco.odb flow/final.tcl flow/load.tcl constraints/func.sdc constraints/common.tcl,$(PHYSICAL_CELLS) $(ROUTED_SLOW_LIBS) $(ROUTED_FAST_LIBS)))
$(eval $(call stamp,views,$(BUILD)/final.odb $(BUILD)/final.spef flow/timing_model.tcl flow/load.tcl constraints/func.sdc constraints/common.tcl,$(ROUTED_SLOW_LIBS) $(ROUTED_FAST_LIBS)))
$(eval $(call stamp,gds,$(BUILD)/final.def $(CELL_GDS)))
$(eval $(call stamp,picture,$(BUILD)/5_place.odb flow/picture.tcl))

$(BUILD)/lib/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(BUILD)/lib/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/1_synth.v: $(STAMPS)/synth | $(SYNTH_LIBS)
	$(call run,synth,$(YOSYS) -c flow/synth.tcl)
	@tail -3 $(BUILD)/synth_stat.txt

$(BUILD)/2_scan.odb: $(STAMPS)/scan
	$(call run,scan,$(OPENROAD) flow/scan_swap.tcl)

$(BUILD)/3_floorplan.odb: $(STAMPS)/floorplan
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/4_pdn.odb: $(STAMPS)/pdn
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

$(BUILD)/5_1_global_place.odb: $(STAMPS)/global_place
	$(call run,global_place,$(OPENROAD) flow/global_place.tcl)

$(BUILD)/5_2_scan_stitch.odb: $(STAMPS)/scan_stitch
	$(call run,scan_stitch,$(OPENROAD) flow/scan_stitch.tcl)

$(BUILD)/5_3_resize.odb: $(STAMPS)/resize
	$(call run,resize,$(OPENROAD) flow/resize.tcl)

$(BUILD)/5_place.odb: $(STAMPS)/detail_place
	$(call run,detail_place,$(OPENROAD) flow/detail_place.tcl)

$(BUILD)/6_cts.odb: $(STAMPS)/cts
	$(call run,cts,$(OPENROAD) flow/cts.tcl)

$(BUILD)/7_global_route.odb: $(STAMPS)/global_route
	$(call run,global_route,$(OPENROAD) flow/global_route.tcl)

$(BUILD)/8_route.odb: $(STAMPS)/detail_route
	$(call run,detail_route,$(OPENROAD) flow/detail_route.tcl)

$(BUILD)/9_fill.odb $(BUILD)/9_fill.spef &: $(STAMPS)/fill
	$(call run,fill,$(OPENROAD) flow/fill.tcl)

$(BUILD)/10_eco.odb $(BUILD)/10_eco.spef &: $(STAMPS)/eco
	$(call run,eco,$(ROUTED) $(OPENROAD) flow/eco.tcl)

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef &: $(STAMPS)/final
	$(call run,final,$(ROUTED) $(OPENROAD) flow/final.tcl)

# timing views, one corner a session
$(BUILD)/$(DESIGN)_slow.lib $(BUILD)/$(DESIGN)_fast.lib &: $(STAMPS)/views
	$(call run,view_slow,$(ROUTED) VIEW_CORNER=slow $(OPENROAD) flow/timing_model.tcl)
	$(call run,view_fast,$(ROUTED) VIEW_CORNER=fast $(OPENROAD) flow/timing_model.tcl)

# The layout is streamed with the kit's cells as instances. The fakeram
# macros have no layout in the kit, so they stay empty cells.
define stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(SWAP_LEFS) $(MACRO_LEF) --reference-dir $(1)
	$(call run,$(2),env GDS_ALLOW_EMPTY='$(MACRO_MASTER)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(1)/final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$(1)/final.gds -rd tech_file=$(1)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
endef

$(BUILD)/final.gds: $(STAMPS)/gds
	$(call stream,$(BUILD),gds)

$(BUILD)/5_place.png: $(STAMPS)/picture
	@mkdir -p $(LOGS)
	QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -no_splash -gui flow/picture.tcl > $(LOGS)/picture.log 2>&1
	@test -s $@

# One stage alone, on whatever database the build folder holds, for work on
# that stage (make stage-cts BUILD=build/trial).
stage-%: FORCE
	$(call run,$*,$(if $(filter eco final,$*),$(ROUTED)) $(OPENROAD) flow/$*.tcl)

# picture of the routed layout for the README
routed-picture: $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/routed_picture.py $(BUILD)/final.gds runs/final.png

include eco.mk
