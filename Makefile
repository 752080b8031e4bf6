# Mattock-CVD build

# Plain make prints the targets
.DEFAULT_GOAL := help

# The speed grade (GRADE=1000, the default, or 1100) sets the build folder and sign-off configuration
include grades.mk

# The layout flow brings in the synthesis and equivalence rules
include flow/Makefile
include flow/backend.mk
include flow/metal_eco.mk
include scripts/own_checks.mk
include scripts/power.mk
include scripts/power_split.mk
include scripts/views_rename.mk
include scripts/lanes.mk
include scripts/bridge.mk

SIGNOFF_THREADS ?= 8
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: help signoff ci-l3 ci-bridge ci-bench retime port-report views-compare views-compare-bad ci ci-function ci-flow ci-equiv ci-early ci-floorplan ci-grade ci-config ci-metal bench lanes cases model-test formal memo-probe

help:
	@echo "make ci          the checks that run on every landing"
	@echo "make bench       the testbench in Verilator, all twelve runs at the grade's clock period"
	@echo "make lanes       the testbench at the other lane counts"
	@echo "make model-test  the reference model's own tests"
	@echo "make bridge-order  the register bridge across a core reset, its crossings delayed apart"
	@echo "make memo-probe  memo walk writes and drops beside the testbench, at both clock periods"
	@echo "make formal      the proof that fill generations never refuse a memo write (open, see doc/design_review.rst)"
	@echo "make cases       regenerate tests/cases from the model"
	@echo "make synth       synthesis; make trial-synth for every lane count"
	@echo "make place       the layout flow through global placement"
	@echo "make equiv       equivalence of the placed netlist with the RTL"
	@echo "make backend     scan stitch, clock tree, routing, ECO, GDS and hand-off views"
	@echo "make own-checks  scan shift, four-state reset run and layout measurements"
	@echo "make signoff     clean rebuild to GDS and views, the whole sign-off run and the own checks,"
	@echo "                 then at 1,000 MHz the metal revision's ECO and its sign-off run"
	@echo "make metal-eco   the metal revision's ECO on the final layout, its GDS and views (eco/)"
	@echo "make metal-signoff  the metal revision's sign-off run"
	@echo "make views-compare  the two grades' abstracts: same outline and pins"
	@echo "make port-report port paths by interface and clock arrival at the port registers (PORT_STAGE)"
	@echo "make retime      failing endpoints of a routed layout under the grade's constraints, by class"
	@echo "GRADE=1100       any of these targets for the 1,100 MHz grade, in build/1100 (grades.mk)"
	@echo "GRADE=l3         any of these targets for the three-lane derivative, in build/mattock_cvd_l3"
	@echo "make lanes-check the synthesized netlist's lane count against the level's"
	@echo "make views-rename  the hand-off views under the level's cell name (GRADE=l3), checked against the views"

# Checks on every landing: all of the 1,000 MHz grade's, and the 1,100 MHz grade's lock, configuration and
# placed layout
ci: ci-function ci-bridge ci-flow ci-equiv ci-early ci-floorplan ci-grade ci-l3 ci-metal
	@echo "ci: every check passed"

# The metal revision's configuration, read without running anything, and its patched copy of the RTL and
# testbench against its design description
ci-metal: $(METAL_SRC)/design.json
	signoff validate $(METAL_CONFIG)
	signoff run $(METAL_CONFIG) --only lock,design -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/ci-metal

ci-grade:
	$(MAKE) --no-print-directory GRADE=1100 ci-config ci-early

# The register bridge across a core reset with its two crossings delayed apart, and the same test on the
# bridge's former stale rule, which must hang
ci-bridge: bridge-order bridge-order-bad

# The three-lane derivative: its configuration, placed layout, floorplan and lane count, and the testbench at
# three lanes
ci-l3:
	$(MAKE) --no-print-directory GRADE=l3 ci-config ci-early ci-floorplan lanes-check ci-bench

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/ci-bench

# The grade's configuration, read without running anything, its design description against the base one
# (the same runs, files and macros, only the core clock and the grade's constraints differ), then its lock
# and design description, which
# sign-off checks together because a checkout without the shared lock has nothing for the lock to judge
ci-config:
	signoff validate $(SIGNOFF_CONFIG)
	python3 scripts/check_grade_design.py design.json $(GRADE_DESIGN) $(CLK_PERIOD_NS) $(GRADE_SDC) $(LANES)
	signoff run $(SIGNOFF_CONFIG) --only lock,design -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/ci-config

# Lock, design description, testbench, mutants and coverage, as sign-off runs them
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/ci-function

# Synthesis and layout through global placement, which stop on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply pin
ci-flow: place

# The placed netlist against the RTL
ci-equiv: ci-flow
	$(MAKE) equiv

# Constraints and taps of the placed design
ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_place.def -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/ci-early

# Floorplan and scan targets
ci-floorplan: flow-check

# Own runs of the testbench, at the grade's clock period
bench:
	BENCH_PERIOD_NS=$(CLK_PERIOD_NS) tests/run_bench.sh rtl $(BUILD)/bench

lanes:
	tests/run_lanes.sh

# Reference model
model-test:
	python3 -m unittest discover -s model -v

cases:
	python3 model/gen_cases.py

# Memo walk writes and drops beside the testbench, at both clock periods (runs/memo_write_probe.rst)
memo-probe:
	for period in 1 0.909; do \
	    tests/probe/run_memo_probe.sh $$period +test=workload || exit 1; \
	    tests/probe/run_memo_probe.sh $$period +test=random +seed=7 || exit 1; \
	done

# Fill generation proof, outside CI because its request token task runs for up to an hour
formal:
	formal/run.sh $(BUILD)/formal

# Failing endpoints of a routed layout under this grade's constraints, one corner a session, grouped by path
# class and unit (runs/grade_1100.rst). The layout and its parasitics default to the 1,000 MHz grade's final
# layout and sign-off's extraction of it.
RETIME_LAYOUT ?= build/flow/10_eco.odb
RETIME_PARASITICS ?= build/signoff/full/parasitics
RETIME_DIR ?= $(BUILD)/retime

retime: $(FLOW_SDC)
	@mkdir -p $(RETIME_DIR)
	@for corner in ss ff; do \
	    spef=$(RETIME_PARASITICS)/$$(echo $$corner | tr a-z A-Z).spef; \
	    test -s $$spef || { echo "retime: no parasitics $$spef"; exit 1; }; \
	    RETIME_OUT=$(abspath $(RETIME_DIR)) RETIME_ODB=$(abspath $(RETIME_LAYOUT)) RETIME_CORNER=$$corner \
	    RETIME_SDC=$(abspath $(FLOW_SDC)) RETIME_SPEF=$$(realpath $$spef) FLOW_HOME=$(FLOW_HOME) \
	        $(PNR) $(PNR_FLAGS) scripts/retime_paths.tcl > $(RETIME_DIR)/retime_$$corner.log 2>&1 \
	        || { tail -3 $(RETIME_DIR)/retime_$$corner.log; echo "retime: $$corner failed"; exit 1; }; \
	    grep '^retime: ' $(RETIME_DIR)/retime_$$corner.log; \
	done
	python3 scripts/retime_classes.py $(RETIME_DIR)/failing_ss.tsv $(RETIME_DIR)/failing_ff.tsv

# The abstracts of both grades, which must have the same outline and pins so that one can stand in for the
# other, and every bus in order by the pin plan; and both checks on a copy with one pin moved or two bits
# swapped, which must fail
views-compare:
	python3 scripts/compare_lef.py build/views/$(TOP).lef build/1100/views/$(TOP).lef
	python3 scripts/check_pin_order.py build/views/$(TOP).lef build/1100/views/$(TOP).lef

views-compare-bad:
	@mkdir -p build/bad
	sed '0,/^        RECT  \([0-9.]*\) 155.436 /s//        RECT  1.000 155.436 /' build/1100/views/$(TOP).lef > build/bad/moved_pin.lef
	@if python3 scripts/compare_lef.py build/views/$(TOP).lef build/bad/moved_pin.lef; then \
	    echo "views-compare-bad: a moved pin was not found"; exit 1; \
	else echo "views-compare-bad: rejected as it must be"; fi
	python3 scripts/swap_pins.py build/1100/views/$(TOP).lef 'fill_tdata[6]' 'fill_tdata[7]' > build/bad/swapped_bits.lef
	@if python3 scripts/check_pin_order.py build/bad/swapped_bits.lef; then \
	    echo "views-compare-bad: two swapped bits were not found"; exit 1; \
	else echo "views-compare-bad: swapped bits rejected as they must be"; fi

# Port paths by interface on a saved checkpoint of the layout (PORT_STAGE, default 10_eco, in PORT_FLOW_DIR),
# at SS and FF: worst setup and hold slack, and the clock arrival at the port registers once the tree is built
PORT_STAGE ?= 10_eco
PORT_FLOW_DIR ?= $(FLOW_DIR)
port-report: $(BACKEND_SDC) $(SHIFT_SDC)
	@$(backend_environment) PORT_CHECKPOINT=$(abspath $(PORT_FLOW_DIR))/$(PORT_STAGE).odb \
	    PORT_SPEF=$(abspath $(wildcard $(PORT_FLOW_DIR)/$(PORT_STAGE).spef)) \
	    PORT_TREE_BUILT=$(if $(filter 1_% 2_% 3_% 4_% 5_% 6_%,$(PORT_STAGE)),0,1) \
	    $(PNR) $(PNR_FLAGS) scripts/port_report.tcl 2>&1 | grep '^ports: '

# Clean rebuild from the RTL to GDS and the hand-off views, then the whole sign-off run and the own
# checks. At 1,000 MHz the metal revision's ECO then runs on the new layout and is signed off too, with
# its own checks. Every step runs even when one fails, and the target fails when any does. With
# RELEASE=1 each sign-off run takes the release bars (--release), so that the clean run is also the release
# run. With RECORD=1 each sign-off run writes its main figures into runs/signoff.csv (--record), for a new
# layout whose figures the table does not hold yet; the record item then has nothing to judge.
SIGNOFF_MODE := $(if $(RELEASE),--release,$(if $(RECORD),--record))

signoff:
	rm -rf $(CONSTRAINTS_DIR) $(SYNTH_DIR) $(FLOW_DIR) $(VIEWS_DIR) $(OWN_DIR) $(SIGNOFF_OUT)/full \
	    $(METAL_DIR) $(SIGNOFF_OUT)/$(METAL_NAME) $(RENAMED_DIR)
	$(MAKE) --no-print-directory backend
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_MODE) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	if [ "$(GRADE)" = 1000 ]; then \
	    $(MAKE) --no-print-directory metal-signoff || status=1; \
	    $(MAKE) --no-print-directory metal-own-checks || status=1; \
	fi; \
	if [ "$(HANDOFF_CELL)" != "$(TOP)" ]; then \
	    $(MAKE) --no-print-directory views-rename || status=1; \
	    $(MAKE) --no-print-directory views-check-renamed || status=1; \
	fi; \
	exit $$status
