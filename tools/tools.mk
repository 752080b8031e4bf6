# Team tools for the make flow

# Design
TOP ?= mattock_cvd
# The lane count: grades.mk reads it from the level's design description, else the top's default of 2
LANES ?= 2
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Programs
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
LAYPNR ?= laypnr

# Layout: the flow's stage scripts run as $(PNR) $(PNR_FLAGS) SCRIPT
PNR ?= $(LAYPNR)
PNR_THREADS ?= 4
PNR_FLAGS ?= -no_init -no_splash -threads $(PNR_THREADS) -exit
OPENROAD_EXE ?= $(shell command -v $(LAYPNR))

# Simulation: SIM runs a file list in four states, SIM_VERILATE builds with Verilator's options
SIM ?= $(POPPY) sim
SIM_VERILATE ?= $(POPPY) verilate

# Synthesis
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC ?= $(SYNTH_DIR)/$(TOP).sdc
SYNTH_STAGES ?= $(SYNTH_DIR)/stages
# The grade's functional constraints and flavours come from grades.mk and flow/Makefile; these are the
# defaults of a standalone call
SYNTH_CONSTRAINTS ?= $(BUILD)/constraints/func.sdc
SYNTH_VTS ?= LVT
SYNTH_EFFORT ?= medium
SYNTH_THREADS ?= 4

define synthesize
	@mkdir -p $(dir $(2))
	$(GATESYN) tools/synth.tcl -top $(TOP) -lanes $(1) -sources "$(RTL_FILES)" -sdc $(SYNTH_CONSTRAINTS) \
	    -netlist $(2) -reports $(3)/reports -stages $(3)/stages -vts "$(SYNTH_VTS)" \
	    -effort $(SYNTH_EFFORT) -threads $(SYNTH_THREADS) 2> $(3)/synth.log \
	    || { tail -20 $(3)/synth.log; exit 1; }
endef

# Synthesis runs again only when the content of its inputs or the lane count changes
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_CONSTRAINTS) tools/synth.tcl

$(SYNTH_DIR)/synth.sum: $(SYNTH_INPUTS) SYNTH_FORCE
	@mkdir -p $(SYNTH_DIR)
	@{ cat $(SYNTH_INPUTS); echo "LANES=$(LANES)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

SYNTH_FORCE:

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sum
	$(call synthesize,$(LANES),$@,$(SYNTH_DIR))

$(SYNTH_SDC): $(SYNTH_NETLIST)

.PHONY: synth trial-synth equiv SYNTH_FORCE
synth: $(SYNTH_NETLIST)

# Trial synthesis at each lane count, into build/synth/lanes_N
TRIAL_LANES ?= 2 3 4
trial-synth: $(foreach lanes,$(TRIAL_LANES),$(SYNTH_DIR)/lanes_$(lanes)/$(TOP).v)
	@for lanes in $(TRIAL_LANES); do \
	    echo "LANES = $$lanes: $$(grep -E '^(cells|registers|area) ' $(SYNTH_DIR)/lanes_$$lanes/reports/results.txt | tr '\n' ' ')"; \
	done

$(SYNTH_DIR)/lanes_%/$(TOP).v: $(RTL_FILES) $(SYNTH_CONSTRAINTS) tools/synth.tcl
	$(call synthesize,$*,$@,$(SYNTH_DIR)/lanes_$*)

# Equivalence of the flow's last netlist with the RTL; the flow sets EQUIV_NETLIST to it
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_BUDGET_S ?= 3600

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	EQCHECK=$(EQCHECK) GATESYN=$(GATESYN) EQCHECK_BUDGET_S=$(EQUIV_BUDGET_S) EQCHECK_THREADS=4 tools/eqcheck.sh -netlist $(EQUIV_NETLIST) \
	    -stages $(SYNTH_STAGES) -work $(EQUIV_DIR) -lanes $(LANES) -sources "$(RTL_FILES)"

# Own checks
# The scan shift and four-state runs call this hook with --top, --files, --log and --netlist, and the hook
# runs $(SIM) with the simulator's own options.
OWN_SIM ?= tools/own_sim.sh
OWN_SIM_ENV ?= SIM="$(SIM)"
