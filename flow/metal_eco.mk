# Metal-only ECO on the released 1,000 MHz layout: metal revision 1, the trial of the ECO path

# Include after flow/backend.mk, whose final layout is the start and whose rules make the GDS and views
METAL_NAME := metal_rev1
METAL_DIR := $(BUILD)/$(METAL_NAME)
METAL_PATCH := eco/$(METAL_NAME).patch
METAL_EDITS := eco/$(METAL_NAME).edits
METAL_SRC := $(METAL_DIR)/src
METAL_FLOW_DIR := $(METAL_DIR)/flow
METAL_VIEWS_DIR := $(METAL_DIR)/views
METAL_CONFIG := signoff/mattock_cvd_$(METAL_NAME).toml
METAL_RTL := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL_FILES))
METAL_SYNTH := $(METAL_DIR)/synth/$(TOP).v

.PHONY: metal-eco metal-eco-bad metal-signoff metal-own-checks metal-edits

# Write the revision's edit list for the final layout of the work tree, whose spare group and reset copy
# differ from layout to layout. The list is committed, so that the trial rebuilds from it.
metal-edits: $(FLOW_DIR)/10_eco.odb
	@mkdir -p $(METAL_DIR) && rm -f $(METAL_DIR)/edits.new
	@METAL_LAYOUT=$(abspath $(FLOW_DIR)/10_eco.odb) METAL_EDITS_OUT=$(abspath $(METAL_DIR))/edits.new \
	    METAL_LAYOUT_COMMIT=$$(git rev-parse --short HEAD) $(PNR) $(PNR_FLAGS) scripts/metal_rev1_edits.tcl \
	    > $(METAL_DIR)/edits.log 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $(METAL_DIR)/edits.log | tail -3; echo "metal-edits: failed, see $(METAL_DIR)/edits.log"; exit 1; }
	@grep '^edits: ' $(METAL_DIR)/edits.log
	@grep -q '^connect ' $(METAL_DIR)/edits.new || { echo "metal-edits: no edit list written"; exit 1; }
	mv $(METAL_DIR)/edits.new $(METAL_EDITS)

metal-eco: $(METAL_FLOW_DIR)/11_final.gds $(METAL_VIEWS_DIR)/$(TOP).lef $(METAL_VIEWS_DIR)/$(TOP)_ff.lib $(METAL_SYNTH)

# The revision's RTL and testbench: the patch on a copy, with a design description that points at it
$(METAL_SRC)/design.json: $(METAL_PATCH) design.json $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*) scripts/eco_design.py
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	patch -s -d $(METAL_SRC) -p1 < $(METAL_PATCH)
	python3 scripts/eco_design.py design.json $(METAL_SRC) > $@.new
	mv $@.new $@

$(METAL_RTL): $(METAL_SRC)/design.json

# The revision's RTL synthesized, which equivalence checking compares with the edited layout
$(METAL_SYNTH): RTL_FILES := $(METAL_RTL)
$(METAL_SYNTH): $(METAL_SRC)/design.json $(SYNTH_CONSTRAINTS) tools/synth.tcl
	$(call synthesize,$(LANES),$@,$(METAL_DIR)/synth)

# The ECO stage: the edits on the released layout, with only the changed nets routed
metal_environment = RESULTS_DIR=$(abspath $(METAL_FLOW_DIR)) REPORTS_DIR=$(abspath $(METAL_FLOW_DIR))/reports \
	SDC_FILE=$(abspath $(BACKEND_SDC)) SHIFT_SDC=$(abspath $(SHIFT_SDC)) FLOW_HOME=$(FLOW_HOME) \
	ECO_START=$(abspath $(FLOW_DIR)/10_eco.odb) ECO_EDITS=$(abspath $(1))

$(METAL_FLOW_DIR)/eco.sum: $(FLOW_DIR)/10_eco.odb $(METAL_EDITS) flow/metal_eco.tcl $(BACKEND_SDC) $(SHIFT_SDC) $(BACKEND_SCRIPTS) FORCE
	@mkdir -p $(METAL_FLOW_DIR)/logs
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_FLOW_DIR)/10_eco.odb: $(METAL_FLOW_DIR)/eco.sum
	@echo "flow: metal ECO $(METAL_NAME) ($(FLOW_THREADS) threads)"
	@start=$$(date +%s); \
	$(call metal_environment,$(METAL_EDITS)) $(PNR) $(PNR_FLAGS) flow/metal_eco.tcl > $(METAL_FLOW_DIR)/logs/eco.log 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $(METAL_FLOW_DIR)/logs/eco.log | tail -5; echo "flow: metal ECO failed, see $(METAL_FLOW_DIR)/logs/eco.log"; exit 1; }; \
	grep -E '^[a-z]+: ' $(METAL_FLOW_DIR)/logs/eco.log || true; \
	echo "flow: metal ECO done in $$(( $$(date +%s) - start )) s"

$(METAL_FLOW_DIR)/10_eco.def $(METAL_FLOW_DIR)/10_eco.v: $(METAL_FLOW_DIR)/10_eco.odb

$(METAL_FLOW_DIR)/11_final.gds: $(METAL_FLOW_DIR)/10_eco.odb scripts/merge_gds.py
	$(call merge_gds,$(METAL_FLOW_DIR)/10_eco.def,$@,metal_gds)

# The revision's views, written as the release's are
$(METAL_VIEWS_DIR)/$(TOP).lef $(METAL_VIEWS_DIR)/$(TOP)_ss.lib &: FLOW_DIR := $(METAL_FLOW_DIR)
$(METAL_VIEWS_DIR)/$(TOP).lef $(METAL_VIEWS_DIR)/$(TOP)_ss.lib &: VIEWS_DIR := $(METAL_VIEWS_DIR)
$(METAL_VIEWS_DIR)/$(TOP).lef $(METAL_VIEWS_DIR)/$(TOP)_ss.lib &: $(METAL_FLOW_DIR)/10_eco.odb flow/views.tcl $(BACKEND_SCRIPTS) $(VIEWS_SDC)
	$(call write_views,ss)

$(METAL_VIEWS_DIR)/$(TOP)_ff.lib: FLOW_DIR := $(METAL_FLOW_DIR)
$(METAL_VIEWS_DIR)/$(TOP)_ff.lib: VIEWS_DIR := $(METAL_VIEWS_DIR)
$(METAL_VIEWS_DIR)/$(TOP)_ff.lib: $(METAL_FLOW_DIR)/10_eco.odb flow/views.tcl $(BACKEND_SCRIPTS) $(VIEWS_SDC)
	$(call write_views,ff)

# An edit that would resize a cell, which the stage must refuse before it touches the layout
metal-eco-bad: $(FLOW_DIR)/10_eco.odb $(BACKEND_SDC) $(SHIFT_SDC)
	@mkdir -p $(METAL_DIR)/bad/flow
	{ cat $(METAL_EDITS); echo "resize spare_regs_g00_nand20 NAND2x2_ASAP7_75t_L"; } > $(METAL_DIR)/bad/resize.edits
	@if RESULTS_DIR=$(abspath $(METAL_DIR))/bad/flow REPORTS_DIR=$(abspath $(METAL_DIR))/bad/flow/reports \
	    $(call metal_environment,$(METAL_DIR)/bad/resize.edits) $(PNR) $(PNR_FLAGS) flow/metal_eco.tcl > $(METAL_DIR)/bad/resize.log 2>&1; then \
	    echo "metal-eco-bad: an edit that resizes a cell was taken"; exit 1; \
	fi
	@grep -q "would add, remove, move or resize an instance" $(METAL_DIR)/bad/resize.log \
	    || { echo "metal-eco-bad: the stage failed for another reason, see $(METAL_DIR)/bad/resize.log"; exit 1; }
	@grep "resize" $(METAL_DIR)/bad/resize.log | tail -1
	@echo "metal-eco-bad: rejected as it must be"

# Sign-off of the revision, after the release's
metal-signoff: metal-eco
	signoff run $(METAL_CONFIG) $(SIGNOFF_MODE) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/$(METAL_NAME)

# The revision's own checks: its metal revision read path, with bit 4 read from the spare flip-flop that the
# edits take (the one whose D pin the edit list connects), its spare groups, and its chains
METAL_STATUS_FLOP = $(shell sed -n 's|^connect *\(spare_[a-z]*_g[0-9]*_flop[0-9]*\)/D .*|\1|p' $(METAL_EDITS))
METAL_STATUS_BIT = 4:$(METAL_STATUS_FLOP)

metal-own-checks:
	@status=0; \
	python3 scripts/check_metal_rev.py $(METAL_FLOW_DIR)/10_eco.v --expect 0x01 --status-bit $(METAL_STATUS_BIT) || status=1; \
	python3 scripts/measure_spares.py --def $(METAL_FLOW_DIR)/10_eco.def --out $(METAL_DIR)/own-checks/spares || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(METAL_FLOW_DIR)/10_eco.v OWN_DIR=$(METAL_DIR)/own-checks || status=1; \
	if [ $$status -eq 0 ]; then echo "metal revision own checks: PASS"; else echo "metal revision own checks: FAIL"; fi; \
	exit $$status
