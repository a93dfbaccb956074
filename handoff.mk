# hand-off views
# Every view is copied out of the final layout into one folder, with a list
# of the files and of the run and commit that made them.
HANDOFF := $(BUILD)/handoff
HANDOFF_RUN ?= $(notdir $(BUILD))
HANDOFF_SDC := func.sdc shift.sdc common.tcl
HANDOFF_COPIES := $(DESIGN).gds $(DESIGN).v $(DESIGN).spef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_scan_chains.txt
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(DESIGN).lef $(HANDOFF_COPIES) $(HANDOFF_SDC))
SIGNOFF_SDC := /opt/signoff/sdc.tcl

.PHONY: handoff handoff-check-fail

handoff: $(HANDOFF_FILES)
	@test -r $(SIGNOFF_SDC) || { echo "$(SIGNOFF_SDC) is missing"; exit 1; }
	@{ \
	  echo "design: $(DESIGN)"; \
	  echo "run: $(HANDOFF_RUN), layout from $(BUILD)"; \
	  echo "commit: $$(git rev-parse HEAD) ($$(git describe --always --dirty))"; \
	  changed=$$(git status --porcelain --untracked-files=no | wc -l); \
	  if [ "$$changed" -eq 0 ]; then echo "tree: clean"; else echo "tree: dirty, $$changed tracked files differ from the commit"; fi; \
	  echo "rtl: last changed in $$(git log -1 --format=%h -- rtl)"; \
	  echo "func.sdc and shift.sdc also read $(SIGNOFF_SDC) of the sign-off installation (md5 $$(md5sum < $(SIGNOFF_SDC) | cut -c1-32)), which is not copied here"; \
	  echo; \
	  printf '%-28s %12s  %s\n' file bytes md5; \
	  for file in $(notdir $(HANDOFF_FILES)); do \
	    printf '%-28s %12s  %s\n' $$file $$(stat -c %s $(HANDOFF)/$$file) $$(md5sum < $(HANDOFF)/$$file | cut -c1-32); \
	  done; \
	} > $(HANDOFF)/contents.txt
	@cat $(HANDOFF)/contents.txt

# The abstract script checks its own LEF and keeps it only when the check
# passes.
$(HANDOFF)/$(DESIGN).lef: $(BUILD)/final.odb flow/abstract.tcl flow/load.tcl
	@mkdir -p $(@D)
	$(call run,abstract,env ABSTRACT_LEF=$@ $(OPENROAD) flow/abstract.tcl)
	@grep -E '^(M7|M9|reserved M7 tracks|abstract check)' $(LOGS)/abstract.log

$(HANDOFF)/$(DESIGN).gds: $(BUILD)/final.gds
$(HANDOFF)/$(DESIGN).v: $(BUILD)/final.v
$(HANDOFF)/$(DESIGN).spef: $(BUILD)/final.spef
$(HANDOFF)/$(DESIGN)_slow.lib: $(BUILD)/$(DESIGN)_slow.lib
$(HANDOFF)/$(DESIGN)_fast.lib: $(BUILD)/$(DESIGN)_fast.lib
$(addprefix $(HANDOFF)/,$(filter-out $(DESIGN)_scan_chains.txt,$(HANDOFF_COPIES))):
	@mkdir -p $(@D)
	cp $< $@

# The chain list is written by scan stitching, which has no target of its own.
$(HANDOFF)/$(DESIGN)_scan_chains.txt: $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/scan_chains.txt $@

# func.sdc and shift.sdc read common.tcl from their own folder.
$(addprefix $(HANDOFF)/,$(HANDOFF_SDC)): $(HANDOFF)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# The abstract check is seen to fail on two damaged copies of the LEF: one
# with the stock whole-block M7 obstruction, which covers every reserved
# track, and one without any M7 obstruction, which leaves the block's M7
# wires and supply shapes bare.
HANDOFF_DAMAGE := $(BUILD)/handoff-damage
handoff-check-fail: $(HANDOFF)/$(DESIGN).lef
	@mkdir -p $(HANDOFF_DAMAGE)
	awk '/^ *SIZE/ { width = $$2; height = $$4 } \
	  /^ *OBS/ { obs = 1 } \
	  obs && /^ *LAYER/ { skip = 0 } \
	  obs && /^ *LAYER M7 ;/ { print; print "     RECT  0 0 " width " " height " ;"; skip = 1; next } \
	  skip && /^ *RECT/ { next } { print }' $< > $(HANDOFF_DAMAGE)/m7_whole.lef
	awk '/^ *OBS/ { obs = 1 } \
	  obs && /^ *LAYER/ { skip = ($$2 == "M7") } \
	  skip { next } { print }' $< > $(HANDOFF_DAMAGE)/m7_bare.lef
	! env CHECK_LEF=$(HANDOFF_DAMAGE)/m7_whole.lef $(OPENROAD) flow/abstract.tcl > $(HANDOFF_DAMAGE)/m7_whole.log 2>&1
	grep -q 'open M7 columns are obstructed' $(HANDOFF_DAMAGE)/m7_whole.log
	! env CHECK_LEF=$(HANDOFF_DAMAGE)/m7_bare.lef $(OPENROAD) flow/abstract.tcl > $(HANDOFF_DAMAGE)/m7_bare.log 2>&1
	grep -q 'M7 shapes lie outside every obstruction' $(HANDOFF_DAMAGE)/m7_bare.log
	@grep -h 'abstract check: FAIL' $(HANDOFF_DAMAGE)/m7_whole.log $(HANDOFF_DAMAGE)/m7_bare.log
	@echo "abstract check failed on both damaged abstracts, as it must"
