# hand-off views
# Every view is copied out of the base's final layout into one folder, with a
# list of the files and of the run and commit that made them.
HANDOFF_BUILD ?= $(BUILD)
HANDOFF := $(HANDOFF_BUILD)/handoff
HANDOFF_ALL_LAYER := $(shell sed -n "s/.*ALL_LAYER_REVISION = 8'd\([0-9]*\);/\1/p" rtl/config_regs.sv)
HANDOFF_RUN ?= $(notdir $(HANDOFF_BUILD))
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_CORNER_CHOICE := slow or fast
HANDOFF_CASES := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
HANDOFF_SDC := $(addsuffix .sdc,$(HANDOFF_MODES) $(HANDOFF_CASES))
HANDOFF_COPIES := $(DESIGN).gds $(DESIGN).v $(DESIGN).spef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_scan_chains.txt
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(DESIGN).lef $(HANDOFF_COPIES) $(HANDOFF_SDC) shift_liberty.tcl)
HANDOFF_REPORTS := $(HANDOFF_BUILD)/reports/handoff_sdc
HANDOFF_CHECKS := $(HANDOFF_CASES:%=$(HANDOFF_REPORTS)/%_check.txt)
STA := sta -no_init -no_splash -threads $(THREADS) -exit
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: handoff handoff-check-fail handoff-sdc-check handoff-sdc-check-fail

# Files that an earlier hand-off left in the folder and that are no longer
# part of it are removed, so that the folder holds what contents.txt lists.
handoff: $(HANDOFF_FILES) $(HANDOFF_CHECKS)
	@for file in $(HANDOFF)/*; do \
	  case " $(notdir $(HANDOFF_FILES)) contents.txt " in \
	    *" $${file##*/} "*) ;; \
	    *) echo "removing $$file, which is not part of the hand-off"; rm -rf "$$file";; \
	  esac; \
	done
	@{ \
	  echo "design: $(DESIGN)"; \
	  echo "run: $(HANDOFF_RUN), layout from $(HANDOFF_BUILD)"; \
	  echo "revision: all-layer $(HANDOFF_ALL_LAYER), metal 0 (ID reads 32'h5242_$$(printf '%02x' $(HANDOFF_ALL_LAYER))02)"; \
	  echo "commit: $$(git rev-parse HEAD) ($$(git describe --always --dirty))"; \
	  changed=$$(git status --porcelain --untracked-files=no | wc -l); \
	  if [ "$$changed" -eq 0 ]; then echo "tree: clean"; else echo "tree: dirty, $$changed tracked files differ from the commit"; fi; \
	  echo "rtl: last changed in $$(git log -1 --format=%h -- rtl)"; \
	  echo "sdc: func.sdc and shift.sdc read the file of the corner set in $(DESIGN)_corner, $(HANDOFF_CORNER_CHOICE)"; \
	  echo "shift mode: time it with the ICG cells' open-gate fall arc made unconditional, or no rising edge passes a clock gate with SE at 1;"; \
	  echo "shift mode: run 'tclsh shift_liberty.tcl KIT_SEQ.lib SHIFT_SEQ.lib' on each asap7sc7p5t_SEQ Liberty of the corner and read the outputs in place of the kit's"; \
	  sed 's/^/sdc check: /' $(HANDOFF_CHECKS); \
	  echo; \
	  printf '%-28s %12s  %s\n' file bytes md5; \
	  for file in $(notdir $(HANDOFF_FILES)); do \
	    printf '%-28s %12s  %s\n' $$file $$(stat -c %s $(HANDOFF)/$$file) $$(md5sum < $(HANDOFF)/$$file | cut -c1-32); \
	  done; \
	} > $(HANDOFF)/contents.txt
	@cat $(HANDOFF)/contents.txt

# The abstract script checks its own LEF and keeps it only when the check
# passes.
$(HANDOFF)/$(DESIGN).lef: $(HANDOFF_BUILD)/final.odb flow/abstract.tcl flow/load.tcl
	@mkdir -p $(@D)
	$(call run,abstract,env BUILD=$(HANDOFF_BUILD) ABSTRACT_LEF=$@ $(OPENROAD) flow/abstract.tcl)
	@grep -E '^(M7|M9|reserved M7 tracks|abstract check)' $(LOGS)/abstract.log

$(HANDOFF)/$(DESIGN).gds: $(HANDOFF_BUILD)/final.gds
$(HANDOFF)/$(DESIGN).v: $(HANDOFF_BUILD)/final.v
$(HANDOFF)/$(DESIGN).spef: $(HANDOFF_BUILD)/final.spef
$(HANDOFF)/$(DESIGN)_slow.lib: $(HANDOFF_BUILD)/$(DESIGN)_slow.lib
$(HANDOFF)/$(DESIGN)_fast.lib: $(HANDOFF_BUILD)/$(DESIGN)_fast.lib
$(addprefix $(HANDOFF)/,$(filter-out $(DESIGN)_scan_chains.txt,$(HANDOFF_COPIES))):
	@mkdir -p $(@D)
	cp $< $@

# The chain list is written by scan stitching, which has no target of its
# own.
$(HANDOFF)/$(DESIGN)_scan_chains.txt: $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/scan_chains.txt $@

# shift-mode Liberty
# Shift holds SE of every clock gate at 1, and the kit's Liberty then lets no
# rising edge through the gate in OpenSTA, which leaves the gated registers
# and most ports untimed. The shift sessions read the kit's sequential files
# with the condition taken off the gates' open clock arc, as sign-off does.
SHIFT_LIB_DIR := $(BUILD)/lib_shift
shift_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(SHIFT_LIB_DIR)/$(notdir $(lib)),$(lib)))
SHIFT_SLOW_LIBS := $(call shift_libs,$(ROUTED_SLOW_LIBS))
SHIFT_FAST_LIBS := $(call shift_libs,$(ROUTED_FAST_LIBS))
SHIFT_SEQ_LIBS := $(filter $(SHIFT_LIB_DIR)/%,$(SHIFT_SLOW_LIBS) $(SHIFT_FAST_LIBS))
SHIFT_CASES := $(filter shift_%,$(HANDOFF_CASES))
SHIFT := env SLOW_LIBS='$(SHIFT_SLOW_LIBS)' FAST_LIBS='$(SHIFT_FAST_LIBS)'
handoff_libs = $(if $(filter shift,$(call handoff_mode,$(1))),$(SHIFT),$(ROUTED))

$(SHIFT_SEQ_LIBS): $(SHIFT_LIB_DIR)/%: $(LIB_DIR)/% flow/shift_liberty.tcl
	@mkdir -p $(@D)
	tclsh flow/shift_liberty.tcl $< $@

# The chip team derives its own shift view from the kit's Liberty with the
# same script.
$(HANDOFF)/shift_liberty.tcl: flow/shift_liberty.tcl
	@mkdir -p $(@D)
	cp $< $@

# SDC
# The flow's constraints place the port budgets with procedures of the
# sign-off installation, which the chip team does not get. Each mode is
# therefore read on the final layout at each corner and written out as
# evaluated, with every budget counted from the register that the
# procedures picked. The flow's own port slacks are kept for the check.
$(HANDOFF_CASES:%=$(HANDOFF)/%.sdc): $(HANDOFF)/%.sdc: $(HANDOFF_BUILD)/final.odb $(HANDOFF_BUILD)/final.spef \
  flow/handoff_sdc.tcl flow/handoff_ports.tcl flow/load.tcl constraints/func.sdc constraints/shift.sdc constraints/common.tcl
	@mkdir -p $(@D) $(HANDOFF_REPORTS)
	$(call run,handoff_$*,$(call handoff_libs,$*) BUILD=$(HANDOFF_BUILD) HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_SDC=$@ FLOW_SLACKS=$(HANDOFF_REPORTS)/$*_flow.txt $(OPENROAD) flow/handoff_sdc.tcl)
	@grep 'budgets count from' $(LOGS)/handoff_$*.log

$(SHIFT_CASES:%=$(HANDOFF)/%.sdc): $(SHIFT_SEQ_LIBS)

# The reference register of a budget is a different one at each corner, so
# func.sdc and shift.sdc take the corner from a variable and read its file.
$(HANDOFF_MODES:%=$(HANDOFF)/%.sdc): $(HANDOFF)/%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/%_$(corner).sdc) handoff.mk
	@printf '%s\n' \
	  '# The port budgets count from the register nearest the mean clock arrival,' \
	  '# which differs between corners. Set $(DESIGN)_corner to $(HANDOFF_CORNER_CHOICE)' \
	  '# before this file is read.' \
	  'if {![info exists ::$(DESIGN)_corner] || $$::$(DESIGN)_corner ni {$(HANDOFF_CORNERS)}} {' \
	  '  error "set $(DESIGN)_corner to $(HANDOFF_CORNER_CHOICE) before reading [info script]"' \
	  '}' \
	  'source [file join [file dirname [info script]] $*_$$::$(DESIGN)_corner.sdc]' > $@
	@echo "$@ reads $(notdir $(filter %.sdc,$^))"

# SDC check
# A fresh OpenSTA session reads the hand-off netlist, SPEF and SDC of one
# mode at one corner, with the Liberty of that mode, and compares every
# port's setup and hold slack with the flow's on the final layout. It fails
# on a difference above 0.1 ps, on a missing port, on any file read from
# outside the folder and, in shift, on a scan port without a timed path.
$(HANDOFF_CHECKS): $(HANDOFF_REPORTS)/%_check.txt: $(HANDOFF)/%.sdc $(HANDOFF_MODES:%=$(HANDOFF)/%.sdc) \
  $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef flow/handoff_sdc_check.tcl flow/handoff_ports.tcl
	$(call run,handoff_check_$*,$(call handoff_libs,$*) CHECK_DIR=$(HANDOFF) HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  FLOW_SLACKS=$(HANDOFF_REPORTS)/$*_flow.txt HANDOFF_SLACKS=$(HANDOFF_REPORTS)/$*_handoff.txt CHECK_RESULT=$@ \
	  $(STA) flow/handoff_sdc_check.tcl)
	@grep 'hand-off SDC check' $(LOGS)/handoff_check_$*.log

$(SHIFT_CASES:%=$(HANDOFF_REPORTS)/%_check.txt): $(SHIFT_SEQ_LIBS)

handoff-sdc-check: $(HANDOFF_CHECKS)
	@cat $^

# The abstract check is seen to fail on two damaged copies of the LEF: one
# with the stock whole-block M7 obstruction, which covers every reserved
# track, and one without any M7 obstruction, which leaves the block's M7
# wires and supply shapes bare. The SDC check's failures below run with it.
HANDOFF_DAMAGE := $(HANDOFF_BUILD)/handoff-damage
handoff-check-fail: $(HANDOFF)/$(DESIGN).lef handoff-sdc-check-fail
	@mkdir -p $(HANDOFF_DAMAGE)
	awk '/^ *SIZE/ { width = $$2; height = $$4 } \
	  /^ *OBS/ { obs = 1 } \
	  obs && /^ *LAYER/ { skip = 0 } \
	  obs && /^ *LAYER M7 ;/ { print; print "     RECT  0 0 " width " " height " ;"; skip = 1; next } \
	  skip && /^ *RECT/ { next } { print }' $< > $(HANDOFF_DAMAGE)/m7_whole.lef
	awk '/^ *OBS/ { obs = 1 } \
	  obs && /^ *LAYER/ { skip = ($$2 == "M7") } \
	  skip { next } { print }' $< > $(HANDOFF_DAMAGE)/m7_bare.lef
	! env BUILD=$(HANDOFF_BUILD) CHECK_LEF=$(HANDOFF_DAMAGE)/m7_whole.lef $(OPENROAD) flow/abstract.tcl > $(HANDOFF_DAMAGE)/m7_whole.log 2>&1
	grep -q 'open M7 columns are obstructed' $(HANDOFF_DAMAGE)/m7_whole.log
	! env BUILD=$(HANDOFF_BUILD) CHECK_LEF=$(HANDOFF_DAMAGE)/m7_bare.lef $(OPENROAD) flow/abstract.tcl > $(HANDOFF_DAMAGE)/m7_bare.log 2>&1
	grep -q 'M7 shapes lie outside every obstruction' $(HANDOFF_DAMAGE)/m7_bare.log
	@grep -h 'abstract check: FAIL' $(HANDOFF_DAMAGE)/m7_whole.log $(HANDOFF_DAMAGE)/m7_bare.log
	@echo "abstract check failed on both damaged abstracts, as it must"

# The SDC check is seen to fail on three damaged copies of the functional
# SDC at the slow corner: one that sources the common.tcl of earlier
# hand-offs, which the folder no longer holds, one that sources the flow's
# common.tcl from the checkout, which reads the sign-off installation, and
# one whose slow file holds the budgets of the fast corner. The shift check
# at the slow corner is seen to fail on the kit's own sequential Liberty,
# which leaves the scan ports untimed, and on a shift Liberty that was never
# made.
HANDOFF_SDC_DAMAGE := missing outside corner
handoff-sdc-check-fail: $(HANDOFF)/func.sdc $(HANDOFF)/func_slow.sdc $(HANDOFF)/func_fast.sdc $(HANDOFF)/shift.sdc \
  $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef
	for damage in $(HANDOFF_SDC_DAMAGE); do \
	  rm -rf $(HANDOFF_DAMAGE)/sdc_$$damage && mkdir -p $(HANDOFF_DAMAGE)/sdc_$$damage && \
	  cp $(HANDOFF)/func.sdc $(HANDOFF)/func_slow.sdc $(HANDOFF_DAMAGE)/sdc_$$damage/ && \
	  ln -s $(abspath $(HANDOFF))/$(DESIGN).v $(abspath $(HANDOFF))/$(DESIGN).spef $(HANDOFF_DAMAGE)/sdc_$$damage/ || exit 1; \
	done
	echo 'source [file join [file dirname [info script]] common.tcl]' >> $(HANDOFF_DAMAGE)/sdc_missing/func.sdc
	echo 'source $(CURDIR)/constraints/common.tcl' >> $(HANDOFF_DAMAGE)/sdc_outside/func.sdc
	cp $(HANDOFF)/func_fast.sdc $(HANDOFF_DAMAGE)/sdc_corner/func_slow.sdc
	for damage in $(HANDOFF_SDC_DAMAGE); do \
	  ! $(ROUTED) CHECK_DIR=$(HANDOFF_DAMAGE)/sdc_$$damage HANDOFF_MODE=func HANDOFF_CORNER=slow \
	    FLOW_SLACKS=$(HANDOFF_REPORTS)/func_slow_flow.txt HANDOFF_SLACKS=$(HANDOFF_DAMAGE)/sdc_$$damage/slacks.txt \
	    CHECK_RESULT=$(HANDOFF_DAMAGE)/sdc_$$damage/check.txt \
	    $(STA) flow/handoff_sdc_check.tcl > $(HANDOFF_DAMAGE)/sdc_$$damage.log 2>&1 || exit 1; \
	done
	grep -q 'FAIL func slow: func.sdc does not read: .*couldn.t read file .*common.tcl' $(HANDOFF_DAMAGE)/sdc_missing.log
	grep -q 'FAIL func slow: func.sdc reads outside .*constraints/common.tcl' $(HANDOFF_DAMAGE)/sdc_outside.log
	grep -q 'FAIL func slow: [0-9]* of [0-9]* port slacks differ by more than 0.1 ps' $(HANDOFF_DAMAGE)/sdc_corner.log
	@grep -h 'hand-off SDC check: FAIL' $(HANDOFF_SDC_DAMAGE:%=$(HANDOFF_DAMAGE)/sdc_%.log)
	@echo "hand-off SDC check failed on every damaged copy, as it must"
	rm -rf $(HANDOFF_DAMAGE)/shift_kit $(HANDOFF_DAMAGE)/shift_unmade && mkdir -p $(HANDOFF_DAMAGE)/shift_kit $(HANDOFF_DAMAGE)/shift_unmade
	! $(ROUTED) CHECK_DIR=$(HANDOFF) HANDOFF_MODE=shift HANDOFF_CORNER=slow \
	  FLOW_SLACKS=$(HANDOFF_REPORTS)/shift_slow_flow.txt HANDOFF_SLACKS=$(HANDOFF_DAMAGE)/shift_kit/slacks.txt \
	  CHECK_RESULT=$(HANDOFF_DAMAGE)/shift_kit/check.txt \
	  $(STA) flow/handoff_sdc_check.tcl > $(HANDOFF_DAMAGE)/shift_kit.log 2>&1
	! env SLOW_LIBS='$(SHIFT_SLOW_LIBS:$(SHIFT_LIB_DIR)/%=$(HANDOFF_DAMAGE)/shift_unmade/%)' FAST_LIBS='$(SHIFT_FAST_LIBS)' \
	  CHECK_DIR=$(HANDOFF) HANDOFF_MODE=shift HANDOFF_CORNER=slow \
	  FLOW_SLACKS=$(HANDOFF_REPORTS)/shift_slow_flow.txt HANDOFF_SLACKS=$(HANDOFF_DAMAGE)/shift_unmade/slacks.txt \
	  CHECK_RESULT=$(HANDOFF_DAMAGE)/shift_unmade/check.txt \
	  $(STA) flow/handoff_sdc_check.tcl > $(HANDOFF_DAMAGE)/shift_unmade.log 2>&1
	grep -q 'FAIL shift slow: [0-9]* scan port checks have no timed path' $(HANDOFF_DAMAGE)/shift_kit.log
	grep -q 'FAIL shift slow: no Liberty .*/shift_unmade/asap7sc7p5t_SEQ_' $(HANDOFF_DAMAGE)/shift_unmade.log
	@grep -h 'hand-off SDC check: FAIL' $(HANDOFF_DAMAGE)/shift_kit.log $(HANDOFF_DAMAGE)/shift_unmade.log
	@echo "hand-off SDC check failed in shift on the kit's Liberty and without the shift Liberty, as it must"
