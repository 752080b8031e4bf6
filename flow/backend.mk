# Layout flow from scan stitching to the hand-off views

# Include after flow/Makefile, whose variables and stage checkpoints this file uses
VIEWS_DIR ?= $(BUILD)/views
BACKEND_SCRIPTS := flow/kit.tcl flow/corners.tcl
# Options that only the router takes are kept with the tools
PNR_OPTIONS ?= tools/pnr_options.tcl

# The flow times functional mode with scan_en free, so that hold repair also covers the shift
# paths from QN to SI, which the case analysis of the sign-off constraints would hide
BACKEND_SDC := $(FLOW_DIR)/func_flow.sdc
# Views take the sign-off constraints without set_driving_cell, which would add the input
# driver's delay to every arc of the timing model
VIEWS_SDC := $(FLOW_DIR)/func_views.sdc
SHIFT_SDC := $(CONSTRAINTS_DIR)/shift.sdc

backend_environment = RESULTS_DIR=$(abspath $(FLOW_DIR)) REPORTS_DIR=$(abspath $(FLOW_DIR))/reports \
	SDC_FILE=$(abspath $(BACKEND_SDC)) SHIFT_SDC=$(abspath $(SHIFT_SDC)) SIGNOFF_SDC=$(abspath $(FLOW_SDC)) FLOW_HOME=$(FLOW_HOME) \
	VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_SDC=$(abspath $(VIEWS_SDC)) PNR_OPTIONS=$(abspath $(PNR_OPTIONS)) LEVEL_TCL=$(abspath $(LEVEL_TCL))

.PHONY: backend stitch cts route gds eco views

backend: gds views

$(BACKEND_SDC): $(FLOW_SDC)
	@mkdir -p $(dir $@)
	sed -e 's/^set_case_analysis 0 \[get_ports {scan_en scan_mode}\]/set_case_analysis 0 [get_ports scan_mode]/' $< > $@
	@grep -q '^set_case_analysis 0 \[get_ports scan_mode\]$$' $@ || { echo "flow: scan_en case analysis not found in $<"; rm -f $@; exit 1; }

$(VIEWS_SDC): $(FLOW_SDC)
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

# Stage NAME, checkpoint, inputs
# Same pattern as the stages through placement: the checksum file changes only with the
# inputs' content, and its time stamp then decides whether the stage runs.
define backend_stage
$(FLOW_DIR)/$(1).sum: $(3) FORCE
	@mkdir -p $(FLOW_DIR)/logs
	@cat $(3) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_DIR)/$(2).odb: $(FLOW_DIR)/$(1).sum
	@echo "flow: $(1) ($(FLOW_THREADS) threads)"
	@start=$$$$(date +%s); \
	$(backend_environment) /usr/bin/time -f "$(1) peak %M kB" -o $(FLOW_DIR)/logs/$(1).mem \
	    $(PNR) $(PNR_FLAGS) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $(FLOW_DIR)/logs/$(1).log | tail -5; echo "flow: $(1) failed, see $(FLOW_DIR)/logs/$(1).log"; exit 1; }; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	grep -E '^[a-z]+: ' $(FLOW_DIR)/logs/$(1).log || true; \
	echo "$(1) $$$$seconds" >> $(FLOW_DIR)/times.txt; \
	echo "flow: $(1) done in $$$$seconds s, $$$$(cat $(FLOW_DIR)/logs/$(1).mem)"

$(1): $(FLOW_DIR)/$(2).odb
endef

$(eval $(call backend_stage,stitch,6_stitch,$(FLOW_DIR)/5_place.odb $(BACKEND_SDC) $(FLOW_SCRIPTS) flow/stitch.tcl))
$(eval $(call backend_stage,cts,7_cts,$(FLOW_DIR)/6_stitch.odb $(BACKEND_SDC) $(SHIFT_SDC) $(BACKEND_SCRIPTS) $(PNR_OPTIONS) $(LEVEL_TCL) flow/cts.tcl))
$(eval $(call backend_stage,route,8_route,$(FLOW_DIR)/7_cts.odb $(BACKEND_SDC) $(SHIFT_SDC) $(BACKEND_SCRIPTS) flow/route.tcl))
$(eval $(call backend_stage,eco,10_eco,$(FLOW_DIR)/8_route.odb $(BACKEND_SDC) $(SHIFT_SDC) $(BACKEND_SCRIPTS) flow/eco.tcl))

$(FLOW_DIR)/6_stitch.v: $(FLOW_DIR)/6_stitch.odb
$(FLOW_DIR)/8_route.def $(FLOW_DIR)/8_route.v: $(FLOW_DIR)/8_route.odb
$(FLOW_DIR)/10_eco.def $(FLOW_DIR)/10_eco.v: $(FLOW_DIR)/10_eco.odb

# GDS of the final layout (after the ECO stage), with the cells' layouts merged in, and its picture
PYTHON_EXE ?= python3

define merge_gds
	@mkdir -p $(dir $(2)) $(FLOW_DIR)/logs
	@echo "flow: gds of $(1)"
	@start=$$(date +%s); \
	FLOW_HOME=$(FLOW_HOME) /usr/bin/time -f "gds peak %M kB" -o $(FLOW_DIR)/logs/$(3).mem \
	    $(PYTHON_EXE) scripts/merge_gds.py --def $(1) --top $(TOP) --out $(2) > $(FLOW_DIR)/logs/$(3).log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/logs/$(3).log; echo "flow: gds failed, see $(FLOW_DIR)/logs/$(3).log"; exit 1; }; \
	grep -E '^[a-z]+: ' $(FLOW_DIR)/logs/$(3).log || true; \
	echo "$(3) $$(( $$(date +%s) - start ))" >> $(FLOW_DIR)/times.txt
endef

gds: $(FLOW_DIR)/11_final.gds $(ROUTED_PICTURE)

# Both depend on the checkpoint, which the ECO stage writes with the DEF, because make takes the DEF's
# rule without a recipe as unchanged and would keep a stale GDS
$(FLOW_DIR)/11_final.gds: $(FLOW_DIR)/10_eco.odb scripts/merge_gds.py
	$(call merge_gds,$(FLOW_DIR)/10_eco.def,$@,gds)

$(ROUTED_PICTURE): $(FLOW_DIR)/10_eco.odb scripts/routed_picture.py
	@mkdir -p $(FLOW_DIR)/logs
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/routed_picture.py --def $(FLOW_DIR)/10_eco.def --out $@ \
	    --legend $(FLOW_DIR)/logs/picture_legend.txt > $(FLOW_DIR)/logs/picture.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/logs/picture.log; exit 1; }
	@grep -E '^picture: (wrote|legend)' $(FLOW_DIR)/logs/picture.log

# Congestion in the pass-through band, from the gcell table of the layout measurement (make measure)
BAND_GCELLS ?= $(BUILD)/own-checks/measure/gcells_crossing.csv

.PHONY: band-picture

band-picture: $(BAND_PICTURE)

$(BAND_PICTURE): $(FLOW_DIR)/10_eco.odb $(BAND_GCELLS) scripts/band_picture.py scripts/routed_picture.py
	@test $(BAND_GCELLS) -nt $(FLOW_DIR)/10_eco.odb \
	    || { echo "band picture: $(BAND_GCELLS) is older than the final layout, run make measure first"; exit 1; }
	@mkdir -p $(FLOW_DIR)/logs
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/band_picture.py --def $(FLOW_DIR)/10_eco.def --gcells $(BAND_GCELLS) \
	    --out $@ > $(FLOW_DIR)/logs/band_picture.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/logs/band_picture.log; exit 1; }
	@grep -E '^band picture: (horizontal|hot|wrote)' $(FLOW_DIR)/logs/band_picture.log

# Hand-off views: abstract, timing models at SS and FF, netlist, parasitics and constraints
VIEWS_SLOW := $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP)_ss.sdc $(VIEWS_DIR)/$(TOP).v \
	$(VIEWS_DIR)/$(TOP).spef
VIEWS_FAST := $(VIEWS_DIR)/$(TOP)_ff.lib $(VIEWS_DIR)/$(TOP)_ff.sdc
VIEWS := $(VIEWS_SLOW) $(VIEWS_FAST) $(VIEWS_DIR)/$(TOP).gds
VIEWS_INPUTS := $(FLOW_DIR)/10_eco.odb flow/views.tcl $(BACKEND_SCRIPTS) $(VIEWS_SDC)

.PHONY: views-check

views: $(VIEWS)

# The slow corner's session writes the rest of the views too
# The session copies the parasitics with their old time stamp, so every view of the group is touched
# once it exists, or make would take the group as out of date at every call.
$(VIEWS_SLOW) &: $(VIEWS_INPUTS)
	$(call write_views,ss)
	@for view in $(VIEWS_SLOW); do \
	    test -s $$view || { echo "flow: views at ss did not write $$view"; exit 1; }; \
	done
	@touch $(VIEWS_SLOW)

$(VIEWS_FAST) &: $(VIEWS_INPUTS)
	$(call write_views,ff)
	@for view in $(VIEWS_FAST); do \
	    test -s $$view || { echo "flow: views at ff did not write $$view"; exit 1; }; \
	done
	@touch $(VIEWS_FAST)

# The hand-off GDS is the final layout's
$(VIEWS_DIR)/$(TOP).gds: $(FLOW_DIR)/11_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Each corner's view is written in a session of its own with that corner alone loaded
define write_views
	@mkdir -p $(VIEWS_DIR) $(FLOW_DIR)/logs
	@echo "flow: views at $(1)"
	@$(backend_environment) VIEW_CORNER=$(1) $(PNR) $(PNR_FLAGS) flow/views.tcl > $(FLOW_DIR)/logs/views_$(1).log 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $(FLOW_DIR)/logs/views_$(1).log | tail -5; echo "flow: views at $(1) failed, see $(FLOW_DIR)/logs/views_$(1).log"; exit 1; }
	@grep -E '^[a-z]+: ' $(FLOW_DIR)/logs/views_$(1).log || true
endef

# Load check of the views as they stand in VIEWS_DIR, which it never rebuilds
# Each model is timed in a top netlist of its own, and the netlist with its parasitics and constraints,
# one corner to a session. The GDS is then read back. The kit ships the SRAM macros without a layout, so
# their cells may be empty. Every step runs, and the check fails when any does.
VIEWS_CHECK_DIR ?= $(BUILD)/views-check
VIEWS_CHECK_SECONDS ?= 900
VIEWS_CHECK_CELL ?= $(TOP)

views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	for corner in ss ff; do \
	    for views in model netlist; do \
	        echo "views-check: $$views at $$corner"; \
	        log=$(VIEWS_CHECK_DIR)/$${views}_$$corner.log; \
	        FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(abspath $(VIEWS_DIR)) CHECK_DIR=$(abspath $(VIEWS_CHECK_DIR)) \
	        VIEW_CORNER=$$corner CHECK_VIEWS=$$views CHECK_CELL=$(VIEWS_CHECK_CELL) CHECK_PERIOD_PS=$(CLK_PERIOD_PS) timeout $(VIEWS_CHECK_SECONDS) \
	            $(PNR) $(PNR_FLAGS) scripts/check_views.tcl > $$log 2>&1 \
	            || { status=1; echo "views-check: $$views at $$corner failed, see $$log"; }; \
	        grep '^views-check: ' $$log || true; \
	    done; \
	done; \
	echo "views-check: gds"; \
	timeout $(VIEWS_CHECK_SECONDS) $(PYTHON_EXE) scripts/check_gds.py --gds $(VIEWS_DIR)/$(VIEWS_CHECK_CELL).gds \
	    --lef $(VIEWS_DIR)/$(VIEWS_CHECK_CELL).lef --netlist $(VIEWS_DIR)/$(VIEWS_CHECK_CELL).v --top $(VIEWS_CHECK_CELL) \
	    --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	    --empty 'fakeram_*' > $(VIEWS_CHECK_DIR)/gds.log 2>&1 \
	    || { status=1; echo "views-check: gds failed, see $(VIEWS_CHECK_DIR)/gds.log"; }; \
	grep '^views-check: ' $(VIEWS_CHECK_DIR)/gds.log || true; \
	if [ $$status -eq 0 ]; then echo "views-check: PASS"; else echo "views-check: FAIL"; fi; \
	exit $$status
