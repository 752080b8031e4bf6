# Idle power of the final layout

POWER_DIR ?= $(BUILD)/power/idle
IDLE_NETLIST ?= $(FLOW_DIR)/10_eco.v
IDLE_SPEF ?= $(FLOW_DIR)/10_eco.spef
IDLE_CELLS := $(POWER_DIR)/cells/cells.f
STA ?= sta

.PHONY: idle-power idle-power-bad

$(IDLE_CELLS): scripts/kit_cells.py tb/models/ICGx1_ASAP7_75t_L.v
	python3 scripts/kit_cells.py --out $(POWER_DIR)/cells

# Reset, fill and 2,000 idle cycles on the final netlist, then power at TT with the window's activity, split by
# group
idle-power: $(IDLE_CELLS)
	$(OWN_SIM_ENV) python3 scripts/idle_power.py --netlist $(IDLE_NETLIST) --spef $(IDLE_SPEF) \
	    --period-ps $(CLK_PERIOD_PS) --sim $(OWN_SIM) --cells $(IDLE_CELLS) --out $(POWER_DIR) --sta "$(STA)"
	python3 scripts/power_split.py $(POWER_DIR)/idle_instances.tsv $(IDLE_NETLIST) --limits $(POWER_LIMITS) \
	    --activity $(POWER_DIR)/idle_window.vcd --out $(POWER_DIR)/split

# Remove the signals of every tenth cell from the window's activity, so that about a tenth of the pins is
# left unannotated; the power step must fail on the annotation and on nothing else
IDLE_BAD := $(POWER_DIR)/bad

idle-power-bad:
	@test -s $(POWER_DIR)/idle_window.vcd || \
	    { echo "idle-power-bad: no $(POWER_DIR)/idle_window.vcd, run make idle-power first"; exit 1; }
	@mkdir -p $(IDLE_BAD)
	awk '/^\$$scope/ { depth++; if (depth == 3) cells++ } /^\$$upscope/ { depth-- } /^\$$enddefinitions/ { body = 1 } \
	    !body && /^\$$var/ { if (depth > 2 && cells % 10 == 0) next; kept[$$4] = 1 } \
	    body && /^[01xzXZ]/ { if (!(substr($$0, 2) in kept)) next } \
	    body && /^[bBrR]/ { if (!($$2 in kept)) next } { print }' \
	    $(POWER_DIR)/idle_window.vcd > $(IDLE_BAD)/cells_removed.vcd
	@if python3 scripts/idle_power.py --netlist $(IDLE_NETLIST) --spef $(IDLE_SPEF) --period-ps $(CLK_PERIOD_PS) \
	    --activity $(IDLE_BAD)/cells_removed.vcd --out $(IDLE_BAD) --sta "$(STA)" > $(IDLE_BAD)/idle_power.out; then \
	    echo "idle-power-bad: the activity without a tenth of the cells was accepted"; exit 1; \
	elif grep "^FAIL idle power annotation:" $(IDLE_BAD)/idle_power.out; then \
	    echo "idle-power-bad: rejected as it must be"; \
	else echo "idle-power-bad: failed, but not on the annotation, see $(IDLE_BAD)/idle_power.out"; exit 1; fi
