# Power split by group

BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
SIGNOFF_CONFIG ?= signoff/mattock_cvd.toml
POWER_RUN ?= $(BUILD)/signoff/full
POWER_TABLE ?= $(POWER_RUN)/power/instances.tsv
POWER_ACTIVITY ?= $(POWER_RUN)/activity/activity.tcl
POWER_NETLIST ?= $(FLOW_DIR)/10_eco.v
POWER_SPLIT_DIR ?= $(BUILD)/power/split
POWER_SPLIT_BAD := $(POWER_SPLIT_DIR)/bad
POWER_LIMITS ?= $(shell sed -n 's/^include *= *"\(.*\)"$$/\1/p' $(SIGNOFF_CONFIG))

.PHONY: power-split power-split-bad

# Split the sign-off power run of the final netlist
power-split:
	@test -n "$(POWER_LIMITS)" || { echo "power-split: no limits file included by $(SIGNOFF_CONFIG)"; exit 1; }
	python3 scripts/power_split.py $(POWER_TABLE) $(POWER_NETLIST) --report $(POWER_RUN)/report.json \
	    --limits $(POWER_LIMITS) --out $(POWER_SPLIT_DIR)

# Run the split on one bad input, which must fail on its own item
define POWER_SPLIT_REJECT
	@if python3 scripts/power_split.py $(2) $(POWER_NETLIST) --report $(POWER_RUN)/report.json --limits $(POWER_LIMITS) \
	    --out $(POWER_SPLIT_BAD)/$(1) > $(POWER_SPLIT_BAD)/$(1).log; then \
	    echo "power-split-bad: $(4) was accepted"; exit 1; \
	elif grep "^FAIL $(3):" $(POWER_SPLIT_BAD)/$(1).log; then \
	    echo "power-split-bad: $(4) rejected as it must be"; \
	else echo "power-split-bad: $(4) failed, but not on $(3), see $(POWER_SPLIT_BAD)/$(1).log"; exit 1; fi
endef

# Damage copies of the table and activity: the first clock buffer's total doubled alone, the same buffer's
# power scaled by 100 in every column, the pass-through's registers removed, and the macros' clock pins
# dropped from the activity
power-split-bad: power-split
	@mkdir -p $(POWER_SPLIT_BAD)
	awk -F'\t' -v OFS='\t' '!done && $$1 ~ /^clkbuf_/ && $$6 > 0 {$$6 = sprintf("%.17g", 2 * $$6); done = 1} {print}' \
	    $(POWER_TABLE) > $(POWER_SPLIT_BAD)/row_total.tsv
	awk -F'\t' -v OFS='\t' '!done && $$1 ~ /^clkbuf_/ && $$6 > 0 {for (i = 3; i <= 6; i++) $$i = sprintf("%.17g", 100 * $$i); done = 1} {print}' \
	    $(POWER_TABLE) > $(POWER_SPLIT_BAD)/scaled.tsv
	grep -v '^u_pass\..*\$$_DFF' $(POWER_TABLE) > $(POWER_SPLIT_BAD)/removed.tsv
	grep -v 'u_macro\.clk)' $(POWER_ACTIVITY) > $(POWER_SPLIT_BAD)/no_macro_clock.tcl
	$(call POWER_SPLIT_REJECT,row_total,$(POWER_SPLIT_BAD)/row_total.tsv --activity $(POWER_ACTIVITY),row total,a row whose total is not its parts' sum)
	$(call POWER_SPLIT_REJECT,scaled,$(POWER_SPLIT_BAD)/scaled.tsv --activity $(POWER_ACTIVITY),totals,a table that does not add up to the report)
	$(call POWER_SPLIT_REJECT,removed,$(POWER_SPLIT_BAD)/removed.tsv --activity $(POWER_ACTIVITY),instance not in table,a table without the pass-through registers)
	$(call POWER_SPLIT_REJECT,no_macro_clock,$(POWER_TABLE) --activity $(POWER_SPLIT_BAD)/no_macro_clock.tcl,macro clock rate,an activity without the macro clocks)
	@echo "power-split-bad: every bad input was rejected"
