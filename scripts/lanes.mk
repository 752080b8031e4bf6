# Lane count of the synthesized netlist

LANES_DIR ?= $(BUILD)/lanes

# The other lane count, synthesized as a trial unless LANES_BAD_NETLIST names a netlist
LANES_BAD ?= $(if $(filter 2,$(LANES)),3,2)
LANES_BAD_NETLIST ?= $(SYNTH_DIR)/lanes_$(LANES_BAD)/$(TOP).v

.PHONY: lanes-check lanes-check-bad

# Check the lane units' registers and the ID register's lane field against the level's lane count
lanes-check: $(OWN_CELLS)
	$(OWN_SIM_ENV) python3 scripts/check_lanes.py $(SYNTH_NETLIST) --lanes $(LANES) --cells $(OWN_CELLS) \
	    --sim $(OWN_SIM) --out $(LANES_DIR)

# Run the same check on a netlist of the other lane count, which must fail on both the registers and the ID
lanes-check-bad: $(LANES_BAD_NETLIST) $(OWN_CELLS)
	@mkdir -p $(LANES_DIR)/bad
	@status=0; $(OWN_SIM_ENV) python3 scripts/check_lanes.py $(LANES_BAD_NETLIST) --lanes $(LANES) \
	    --cells $(OWN_CELLS) --sim $(OWN_SIM) --out $(LANES_DIR)/bad > $(LANES_DIR)/bad/check.log || status=$$?; \
	cat $(LANES_DIR)/bad/check.log; \
	if [ $$status -eq 0 ]; then \
	    echo "lanes-check-bad: $(LANES_BAD_NETLIST) passed as $(LANES) lanes"; exit 1; \
	elif grep -q "^lanes: FAIL registers: " $(LANES_DIR)/bad/check.log && \
	    grep -q "^lanes: FAIL id: lane field reads $(LANES_BAD), expected $(LANES)$$" $(LANES_DIR)/bad/check.log; then \
	    echo "lanes-check-bad: a netlist of $(LANES_BAD) lanes rejected as it must be"; \
	else \
	    echo "lanes-check-bad: failed, but not on both the registers and the ID, see $(LANES_DIR)/bad/check.log"; exit 1; \
	fi
