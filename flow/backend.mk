# Layout flow from scan stitching to the hand-off views

# Include after flow/Makefile, whose variables and stage checkpoints this file uses
VIEWS_DIR ?= build/views
BACKEND_SCRIPTS := flow/kit.tcl flow/corners.tcl
# Options that only the router takes are kept with the tools
PNR_OPTIONS ?= tools/pnr_options.tcl

# The flow times functional mode with scan_en free, so that hold repair also covers the shift
# paths from QN to SI, which the case analysis of the sign-off constraints would hide
BACKEND_SDC := $(FLOW_DIR)/func_flow.sdc
# Views take the sign-off constraints without set_driving_cell, which would add the input
# driver's delay to every arc of the timing model
VIEWS_SDC := $(FLOW_DIR)/func_views.sdc
SHIFT_SDC := constraints/shift.sdc

backend_environment = RESULTS_DIR=$(abspath $(FLOW_DIR)) REPORTS_DIR=$(abspath $(FLOW_DIR))/reports \
	SDC_FILE=$(abspath $(BACKEND_SDC)) SHIFT_SDC=$(abspath $(SHIFT_SDC)) SIGNOFF_SDC=$(abspath $(FLOW_SDC)) FLOW_HOME=$(FLOW_HOME) \
	VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_SDC=$(abspath $(VIEWS_SDC)) PNR_OPTIONS=$(abspath $(PNR_OPTIONS))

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
$(eval $(call backend_stage,cts,7_cts,$(FLOW_DIR)/6_stitch.odb $(BACKEND_SDC) $(SHIFT_SDC) $(BACKEND_SCRIPTS) $(PNR_OPTIONS) flow/cts.tcl))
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

gds: $(FLOW_DIR)/11_final.gds doc/images/routed.png

# Both depend on the checkpoint, which the ECO stage writes with the DEF, because make takes the DEF's
# rule without a recipe as unchanged and would keep a stale GDS
$(FLOW_DIR)/11_final.gds: $(FLOW_DIR)/10_eco.odb scripts/merge_gds.py
	$(call merge_gds,$(FLOW_DIR)/10_eco.def,$@,gds)

doc/images/routed.png: $(FLOW_DIR)/10_eco.odb scripts/routed_picture.py
	@mkdir -p $(FLOW_DIR)/logs
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/routed_picture.py --def $(FLOW_DIR)/10_eco.def --out $@ \
	    --legend $(FLOW_DIR)/logs/picture_legend.txt > $(FLOW_DIR)/logs/picture.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/logs/picture.log; exit 1; }
	@grep -E '^picture: (wrote|legend)' $(FLOW_DIR)/logs/picture.log

# Congestion in the pass-through band, from the gcell table of the layout measurement (make measure)
BAND_GCELLS ?= build/own-checks/measure/gcells_crossing.csv

.PHONY: band-picture

band-picture: doc/images/band_congestion.png

doc/images/band_congestion.png: $(FLOW_DIR)/10_eco.odb $(BAND_GCELLS) scripts/band_picture.py scripts/routed_picture.py
	@test $(BAND_GCELLS) -nt $(FLOW_DIR)/10_eco.odb \
	    || { echo "band picture: $(BAND_GCELLS) is older than the final layout, run make measure first"; exit 1; }
	@mkdir -p $(FLOW_DIR)/logs
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/band_picture.py --def $(FLOW_DIR)/10_eco.def --gcells $(BAND_GCELLS) \
	    --out $@ > $(FLOW_DIR)/logs/band_picture.log 2>&1 \
	    || { tail -5 $(FLOW_DIR)/logs/band_picture.log; exit 1; }
	@grep -E '^band picture: (horizontal|hot|wrote)' $(FLOW_DIR)/logs/band_picture.log

# Hand-off views: abstract, timing models at SS and FF, netlist, parasitics and constraints
VIEWS := $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP)_ff.lib

views: $(VIEWS) $(VIEWS_DIR)/$(TOP).gds

$(VIEWS_DIR)/$(TOP).lef: $(FLOW_DIR)/10_eco.odb flow/views.tcl $(BACKEND_SCRIPTS) $(VIEWS_SDC)
	$(call write_views,ss)

$(VIEWS_DIR)/$(TOP)_ss.lib: $(VIEWS_DIR)/$(TOP).lef

$(VIEWS_DIR)/$(TOP)_ff.lib: $(FLOW_DIR)/10_eco.odb flow/views.tcl $(BACKEND_SCRIPTS) $(VIEWS_SDC)
	$(call write_views,ff)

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
