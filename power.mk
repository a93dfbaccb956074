# power figures of the final layout, with their activity sources
.PHONY: power-figures power-breakdown-fail
POWER_FIGURES ?= $(BUILD)/power
POWER_DAMAGED ?= build/checks/power_breakdown

# A missed ratio target (exit 1) still leaves every figure to report, so only a
# failed run (exit 2) stops the breakdown.
power-figures: $(BUILD)/final.v $(BUILD)/final.spef
	@mkdir -p $(POWER_FIGURES)
	POWER_BUILD=$(POWER_FIGURES) scripts/power_ratio.sh $(BUILD)/final.v $(BUILD)/final.spef | tee $(POWER_FIGURES)/ratio.txt; \
	  status=$${PIPESTATUS[0]}; [ $$status -le 1 ]
	POWER_RATIO_TABLE=$(POWER_FIGURES)/ratio.txt BREAKDOWN_BUILD=$(POWER_FIGURES) \
	  scripts/power_breakdown.sh $(POWER_FIGURES) $(BUILD)/final.spef

# the breakdown fails when its cells add up to 2% more than the power ratio
# figure, and when a cell matches no role
power-breakdown-fail: $(BUILD)/final.spef power-figures
	@mkdir -p $(POWER_DAMAGED)
	for file in netlist.v {full,partial,idle}.saif {full,partial,idle}.log {partial,idle}.power.log; do \
	  ln -sf $(abspath $(POWER_FIGURES))/$$file $(POWER_DAMAGED)/$$file; done
	awk '/^POWER std_cell_mw/ { $$3 = sprintf("%.4f", $$3 / 1.02) } { print }' $(POWER_FIGURES)/full.power.log > $(POWER_DAMAGED)/full.power.log
	! BREAKDOWN_BUILD=$(POWER_DAMAGED)/out scripts/power_breakdown.sh $(POWER_DAMAGED) $(BUILD)/final.spef > $(POWER_DAMAGED).log 2>&1
	grep -q 'the power ratio figure .* differ by more than 0.5%' $(POWER_DAMAGED).log
	@echo "power breakdown failed on a power ratio figure 2% low, as it must"
	grep -v -E '^gate +g_lane#\.u_lane\.g_tap#\.u_product_gate ' scripts/power_roles.txt > $(POWER_DAMAGED)/roles.txt
	! BREAKDOWN_ROLES=$(POWER_DAMAGED)/roles.txt BREAKDOWN_BUILD=$(POWER_DAMAGED)/roles POWER_RATIO_TABLE=$(POWER_FIGURES)/ratio.txt \
	  scripts/power_breakdown.sh $(POWER_FIGURES) $(BUILD)/final.spef > $(POWER_DAMAGED)_roles.log 2>&1
	grep -q 'cells match no role rule' $(POWER_DAMAGED)_roles.log
	@echo "power breakdown failed on a role table without the product gates' rule, as it must"

# full and partial load at the measured geometries (specification, Power),
# on the same layout and in the same way as the figures above
POWER_POINTS ?= $(BUILD)/power-points
.PHONY: power-points
power-points: $(BUILD)/final.v $(BUILD)/final.spef tests/cases/power_points.txt
	@mkdir -p $(POWER_POINTS)
	POWER_BUILD=$(POWER_POINTS) POWER_RUNS=tests/cases/power_points.txt \
	  scripts/power_ratio.sh $(BUILD)/final.v $(BUILD)/final.spef | tee $(POWER_POINTS)/ratio.txt; \
	  status=$${PIPESTATUS[0]}; [ $$status -le 1 ]
