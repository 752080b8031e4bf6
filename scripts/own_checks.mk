# Own checks: scan shift, four-state reset run and layout measurements

BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
OWN_DIR ?= $(BUILD)/own-checks
OWN_CELLS := $(OWN_DIR)/cells/cells.f

# The final netlist, else the routed or the stitched one
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/10_eco.v $(FLOW_DIR)/8_route.v $(FLOW_DIR)/6_stitch.v) $(FLOW_DIR)/6_stitch.v)
XPROP_NETLIST ?= $(BUILD)/synth/mattock_cvd.v

.PHONY: own-checks scan-sim xsim measure own-checks-bad scan-sim-bad xsim-bad measure-bad

own-checks:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-sim || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xsim || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) measure || status=1; \
	if [ $$status -eq 0 ]; then echo "own checks: PASS"; else echo "own checks: FAIL"; fi; \
	exit $$status

# Cell models for gate-level runs
$(OWN_CELLS): scripts/kit_cells.py tb/models/ICGx1_ASAP7_75t_L.v
	python3 scripts/kit_cells.py --out $(OWN_DIR)/cells

# Shift through every chain of the stitched netlist
# The shift runs in the four-state simulator, because Verilator evaluates the kit's flip-flop primitives
# without a race-free update, and a bit then passes several flip-flops in one edge.
scan-sim: $(OWN_CELLS)
	$(OWN_SIM_ENV) python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --out $(OWN_DIR)/scan \
	    --sim $(OWN_SIM) --cells $(OWN_CELLS)

# Four-state run after both resets, on the RTL and the synthesized netlist
xsim: $(OWN_CELLS)
	$(OWN_SIM_ENV) python3 scripts/xprop_sim.py --rtl --netlist $(XPROP_NETLIST) --cells $(OWN_CELLS) \
	    --out $(OWN_DIR)/xprop --sim $(OWN_SIM)

# Utilization, clock tree, SLVT share and gcell use where the pass-through crosses the crossbars
measure: $(FLOW_SDC)
	@mkdir -p $(OWN_DIR)/measure
	python3 scripts/measure_layout.py --flow $(FLOW_DIR) --out $(OWN_DIR)/measure --sdc $(FLOW_SDC) --router "$(PNR) $(PNR_FLAGS)"

# Each check on a corrupted copy of its input, which must fail
own-checks-bad: scan-sim-bad xsim-bad measure-bad
	@echo "own checks: every corrupted input was rejected"

scan-sim-bad: $(OWN_CELLS)
	@mkdir -p $(OWN_DIR)/bad
	sed "0,/\.SE(/s/\.SE([^)]*)/.SE(1'b0)/" $(SCAN_NETLIST) > $(OWN_DIR)/bad/scan_enable_low.v
	@if $(OWN_SIM_ENV) python3 scripts/scan_shift_sim.py --netlist $(OWN_DIR)/bad/scan_enable_low.v \
	    --out $(OWN_DIR)/bad/scan --sim $(OWN_SIM) --cells $(OWN_CELLS); then \
	    echo "scan-sim-bad: a flip-flop with its scan enable low was not found"; exit 1; \
	else echo "scan-sim-bad: rejected as it must be"; fi

xsim-bad: $(OWN_CELLS)
	@mkdir -p $(OWN_DIR)/bad
	sed "/u_intake\.hit_ready\$$_DFF_P_/,/);/s/\.D([^)]*)/.D(1'bx)/" $(XPROP_NETLIST) > $(OWN_DIR)/bad/hit_ready_unknown.v
	@grep -q "D(1'bx)" $(OWN_DIR)/bad/hit_ready_unknown.v || { echo "xsim-bad: no hit_ready register to corrupt"; exit 1; }
	@if $(OWN_SIM_ENV) python3 scripts/xprop_sim.py --netlist $(OWN_DIR)/bad/hit_ready_unknown.v \
	    --cells $(OWN_CELLS) --out $(OWN_DIR)/bad/xprop --sim $(OWN_SIM); then \
	    echo "xsim-bad: an unknown hit_ready was not found"; exit 1; \
	else echo "xsim-bad: rejected as it must be"; fi

MEASURE_BAD_SOURCE ?= $(FLOW_DIR)/7_cts.def

measure-bad: $(FLOW_SDC)
	@mkdir -p $(OWN_DIR)/bad
	head -c 3000000 $(MEASURE_BAD_SOURCE) > $(OWN_DIR)/bad/truncated.def
	@if python3 scripts/measure_layout.py --def $(OWN_DIR)/bad/truncated.def --out $(OWN_DIR)/bad/measure_truncated --sdc $(FLOW_SDC) \
	    --router "$(PNR) $(PNR_FLAGS)"; then \
	    echo "measure-bad: a truncated layout was measured"; exit 1; \
	else echo "measure-bad: truncated layout rejected as it must be"; fi
	sed -E '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_(L|R) /_ASAP7_75t_SL /' $(MEASURE_BAD_SOURCE) > $(OWN_DIR)/bad/all_slvt.def
	@if python3 scripts/measure_layout.py --def $(OWN_DIR)/bad/all_slvt.def --out $(OWN_DIR)/bad/measure_slvt --sdc $(FLOW_SDC) \
	    --router "$(PNR) $(PNR_FLAGS)"; then \
	    echo "measure-bad: a layout of SLVT cells alone passed"; exit 1; \
	else echo "measure-bad: SLVT layout rejected as it must be"; fi
