# Layout flow through global placement

# Paths count from the repository's root: run make -f flow/Makefile, or include this file
# ahead of tools/tools.mk, so that equivalence checking takes the placed netlist
ifeq ($(origin GRADE_SDC),undefined)
include grades.mk
endif
FLOW_DIR ?= $(BUILD)/flow
EQUIV_NETLIST ?= $(FLOW_DIR)/5_place.v

# Constraints of the grade: its core period, then each mode's own file
CONSTRAINTS_DIR := $(BUILD)/constraints
FLOW_SDC ?= $(CONSTRAINTS_DIR)/func.sdc
SYNTH_CONSTRAINTS ?= $(FLOW_SDC)

$(CONSTRAINTS_DIR)/%.sdc: $(GRADE_SDC) constraints/%.sdc
	@mkdir -p $(dir $@)
	cat $^ > $@

ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif

FLOW_THREADS ?= 4
PNR_THREADS = $(FLOW_THREADS)

FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SCRIPTS := flow/kit.tcl $(LEVEL_TCL)

flow_environment = RESULTS_DIR=$(abspath $(FLOW_DIR)) REPORTS_DIR=$(abspath $(FLOW_DIR))/reports \
	NETLIST=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) FLOW_HOME=$(FLOW_HOME) \
	LEVEL_TCL=$(abspath $(LEVEL_TCL))

FORCE:

.DELETE_ON_ERROR:
.PHONY: flow floorplan pdn tap scan_swap place flow-check flow-clean FORCE

flow: place

# Stage NAME, checkpoint, inputs
# The checksum file changes only when the inputs' content does, so make's time stamps then
# decide whether the stage runs.
define stage
$(FLOW_DIR)/$(1).sum: $(3) FORCE
	@mkdir -p $(FLOW_DIR)/logs
	@cat $(3) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_DIR)/$(2).odb: $(FLOW_DIR)/$(1).sum
	@echo "flow: $(1) ($(FLOW_THREADS) threads)"
	@start=$$$$(date +%s); \
	$(flow_environment) $(PNR) $(PNR_FLAGS) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $(FLOW_DIR)/logs/$(1).log | tail -5; echo "flow: $(1) failed, see $(FLOW_DIR)/logs/$(1).log"; exit 1; }; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	grep -E '^[a-z]+: ' $(FLOW_DIR)/logs/$(1).log | grep -v '^grid: M7/M8 pitch' || true; \
	echo "$(1) $$$$seconds" >> $(FLOW_DIR)/times.txt; \
	echo "flow: $(1) done in $$$$seconds s"

$(1): $(FLOW_DIR)/$(2).odb
endef

$(eval $(call stage,floorplan,1_floorplan,$(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_SCRIPTS) flow/floorplan.tcl))
$(eval $(call stage,pdn,2_pdn,$(FLOW_DIR)/1_floorplan.odb $(FLOW_SDC) $(FLOW_SCRIPTS) flow/pdn.tcl))
$(eval $(call stage,tap,3_tap,$(FLOW_DIR)/2_pdn.odb $(FLOW_SCRIPTS) flow/tap.tcl))
$(eval $(call stage,scan_swap,4_scan_swap,$(FLOW_DIR)/3_tap.odb $(FLOW_SCRIPTS) flow/scan_swap.tcl))
$(eval $(call stage,place,5_place,$(FLOW_DIR)/4_scan_swap.odb $(FLOW_SDC) $(FLOW_SCRIPTS) flow/corners.tcl flow/spares.tcl flow/place.tcl))

$(FLOW_DIR)/5_place.v: $(FLOW_DIR)/5_place.odb

# Floorplan and scan targets on the placed design, the pin plan's bus order on the floorplan, the spare
# groups on the placed design and the metal revision's read path in the synthesized netlist
flow-check: $(FLOW_DIR)/5_place.odb
	python3 scripts/check_floorplan.py --floorplan $(FLOW_DIR)/1_floorplan.def --placed $(FLOW_DIR)/5_place.def --flow flow
	python3 scripts/check_pin_order.py $(FLOW_DIR)/1_floorplan.def
	python3 scripts/measure_spares.py --def $(FLOW_DIR)/5_place.def --out $(FLOW_DIR)/spares
	python3 scripts/check_metal_rev.py $(SYNTH_NETLIST) --expect 0x00

flow-clean:
	rm -rf $(FLOW_DIR)
