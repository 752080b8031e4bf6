# Register bridge across a core reset, with the bridge's two core-to-configuration crossings delayed apart
# (tests/bridge/order_tb.sv): every request held through a core reset must be acknowledged with its value,
# whichever crossing passes its change first

BRIDGE_DIR ?= $(BUILD)/bridge
BRIDGE_UNITS := cvd_sync.sv cvd_reset_sync.sv cvd_reg_bridge.sv cvd_regs.sv cvd_clock_gate.sv cvd_metal_rev.sv
BRIDGE_MODELS := tb/models/ICGx1_ASAP7_75t_L.v tb/models/TIEHIx1_ASAP7_75t_L.sv tb/models/TIELOx1_ASAP7_75t_L.sv
BRIDGE_TB := tests/bridge/order_tb.sv

.PHONY: bridge-order bridge-order-bad

# Run the test on the units in folder $(1), with its file list, log and result in folder $(2)
define bridge_order_run
	@mkdir -p $(2)
	@for path in $(BRIDGE_MODELS) $(addprefix $(1)/,$(BRIDGE_UNITS)) $(BRIDGE_TB); do \
	    test -f $$path || { echo "bridge-order: $$path is missing"; exit 1; }; realpath $$path; \
	done > $(2)/files.f
	@rm -f $(2)/sim.log
	@status=0; $(OWN_SIM_ENV) $(OWN_SIM) --top bridge_order_tb --files $(2)/files.f --log $(2)/sim.log \
	    --timeout 900 || status=$$?; \
	grep '^bridge-order: ' $(2)/sim.log | grep -v ': phase \|, phase ' || true; \
	grep '^bridge-order: .*, phase ' $(2)/sim.log | head -3; \
	if [ $$status -ne 0 ]; then echo "bridge-order: the simulation exited with $$status, see $(2)/sim.log"; \
	    echo FAIL > $(2)/result; \
	elif grep -q '^bridge-order: PASS ' $(2)/sim.log; then echo PASS > $(2)/result; \
	elif grep -q '^bridge-order: FAIL ' $(2)/sim.log; then echo FAIL > $(2)/result; \
	else echo "bridge-order: no result line in $(2)/sim.log"; echo FAIL > $(2)/result; fi
endef

bridge-order:
	$(call bridge_order_run,rtl,$(BRIDGE_DIR)/rtl)
	@grep -qx PASS $(BRIDGE_DIR)/rtl/result

# The same test on a copy of the bridge that marks as stale every acknowledge seen with the core reset, as
# before this test: it must hang
bridge-order-bad:
	@rm -rf $(BRIDGE_DIR)/bad && mkdir -p $(BRIDGE_DIR)/bad/rtl
	@cp $(addprefix rtl/,$(BRIDGE_UNITS)) $(BRIDGE_DIR)/bad/rtl/
	@sed -i 's/(stale | (core_reset & ~reset_seen))/(stale | core_reset)/' $(BRIDGE_DIR)/bad/rtl/cvd_reg_bridge.sv
	@grep -q '(stale | core_reset);' $(BRIDGE_DIR)/bad/rtl/cvd_reg_bridge.sv \
	    || { echo "bridge-order-bad: the stale rule was not found in rtl/cvd_reg_bridge.sv"; exit 1; }
	$(call bridge_order_run,$(BRIDGE_DIR)/bad/rtl,$(BRIDGE_DIR)/bad)
	@if grep -qx PASS $(BRIDGE_DIR)/bad/result; then \
	    echo "bridge-order-bad: the old stale rule passed"; exit 1; \
	elif grep -q '^bridge-order: FAIL [1-9][0-9]* hung' $(BRIDGE_DIR)/bad/sim.log; then \
	    echo "bridge-order-bad: the old stale rule hung, as it must"; \
	else echo "bridge-order-bad: failed, but not by a hang, see $(BRIDGE_DIR)/bad/sim.log"; exit 1; fi
