# Own checks: scan shift, four-state reset run and layout measurements

BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
OWN_DIR ?= $(BUILD)/own-checks
OWN_CELLS := $(OWN_DIR)/cells/cells.f

# The final netlist, else the routed or the stitched one
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/10_eco.v $(FLOW_DIR)/8_route.v $(FLOW_DIR)/6_stitch.v) $(FLOW_DIR)/6_stitch.v)
XPROP_NETLIST ?= $(BUILD)/synth/mattock_cvd.v

.PHONY: own-checks scan-sim xsim measure own-checks-bad scan-sim-bad scan-sim-memory-bad xsim-bad measure-bad metal-rev-check \
    metal-rev-check-bad

own-checks:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-sim || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) xsim || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) measure || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spares || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) metal-rev-check || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) metal-rev-check NETLIST=$(FLOW_DIR)/10_eco.v || status=1; \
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
	$(OWN_SIM_ENV) python3 scripts/xprop_sim.py --rtl --design $(GRADE_DESIGN) --netlist $(XPROP_NETLIST) --cells $(OWN_CELLS) \
	    --out $(OWN_DIR)/xprop --sim $(OWN_SIM)

# Both ties of every metal revision bit, and a path from the loaded one to its read register, in NETLIST
METAL_REV_NETLIST = $(or $(NETLIST),$(BUILD)/synth/mattock_cvd.v)
METAL_REV_EXPECT ?= 0x00

metal-rev-check:
	python3 scripts/check_metal_rev.py $(METAL_REV_NETLIST) --expect $(METAL_REV_EXPECT)

# Utilization, clock tree, SLVT share and gcell use where the pass-through crosses the crossbars
measure: $(FLOW_SDC)
	@mkdir -p $(OWN_DIR)/measure
	python3 scripts/measure_layout.py --flow $(FLOW_DIR) --out $(OWN_DIR)/measure --sdc $(FLOW_SDC) --router "$(PNR) $(PNR_FLAGS)"

# Each check on a corrupted copy of its input, which must fail
own-checks-bad: scan-sim-bad scan-sim-memory-bad xsim-bad measure-bad spares-bad metal-rev-check-bad
	@echo "own checks: every corrupted input was rejected"

scan-sim-bad: $(OWN_CELLS)
	@mkdir -p $(OWN_DIR)/bad
	sed "0,/\.SE(/s/\.SE([^)]*)/.SE(1'b0)/" $(SCAN_NETLIST) > $(OWN_DIR)/bad/scan_enable_low.v
	@if $(OWN_SIM_ENV) python3 scripts/scan_shift_sim.py --netlist $(OWN_DIR)/bad/scan_enable_low.v \
	    --out $(OWN_DIR)/bad/scan --sim $(OWN_SIM) --cells $(OWN_CELLS); then \
	    echo "scan-sim-bad: a flip-flop with its scan enable low was not found"; exit 1; \
	else echo "scan-sim-bad: rejected as it must be"; fi

# A memory gate whose test input is high clocks its memory during shift
scan-sim-memory-bad: $(OWN_CELLS)
	@mkdir -p $(OWN_DIR)/bad
	sed '/^ *ICG[A-Za-z0-9_]* \\u_[a-z]*\.\(g_bank\[[0-9]\]\.\)\{0,1\}u_sram\.u_gate\.u_icg /,/;/s/\.SE([^)]*)/.SE(1'"'"'b1)/' \
	    $(SCAN_NETLIST) > $(OWN_DIR)/bad/memory_gate_open.v
	@test "$$(grep -c "SE(1'b1)" $(OWN_DIR)/bad/memory_gate_open.v)" -ge 1 || \
	    { echo "scan-sim-memory-bad: no memory gate to open"; exit 1; }
	@if $(OWN_SIM_ENV) python3 scripts/scan_shift_sim.py --netlist $(OWN_DIR)/bad/memory_gate_open.v \
	    --out $(OWN_DIR)/bad/scan_memory --sim $(OWN_SIM) --cells $(OWN_CELLS); then \
	    echo "scan-sim-memory-bad: a memory clocked during shift was not found"; exit 1; \
	else echo "scan-sim-memory-bad: rejected as it must be"; fi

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

# Fold the read arm of bit 4 by tying the loads of its tie net low
metal-rev-check-bad:
	@mkdir -p $(OWN_DIR)/bad
	net=$$(sed -n '/u_metal_rev\.g_bit\[4\]\.u_low /,/;/s/.*\.L(\([^)]*\)).*/\1/p' $(METAL_REV_NETLIST) | head -1); \
	test -n "$$net" || { echo "metal-rev-check-bad: no low tie of bit 4 in $(METAL_REV_NETLIST)"; exit 1; }; \
	sed "/\.L($$net)/!s/(\s*$$net\s*)/(1'b0)/" $(METAL_REV_NETLIST) > $(OWN_DIR)/bad/metal_rev_folded.v
	@! cmp -s $(METAL_REV_NETLIST) $(OWN_DIR)/bad/metal_rev_folded.v || { echo "metal-rev-check-bad: nothing was folded"; exit 1; }
	@if python3 scripts/check_metal_rev.py $(OWN_DIR)/bad/metal_rev_folded.v --expect $(METAL_REV_EXPECT); then \
	    echo "metal-rev-check-bad: a folded read arm was not found"; exit 1; \
	else echo "metal-rev-check-bad: rejected as it must be"; fi

# Spare groups, their reach over the rows, and the metal revision ties
SPARES_DEF ?= $(FLOW_DIR)/10_eco.def
SPARES_BAD_SOURCE ?= $(FLOW_DIR)/10_eco.def
SPARES_BAD := $(OWN_DIR)/bad/spares

.PHONY: spares spares-bad

spares:
	python3 scripts/measure_spares.py --def $(SPARES_DEF) --out $(OWN_DIR)/spares

# Write a bad copy of a layout with spares: hole (every group within 30 um of the lowest-numbered one
# removed), band (the first spare cell moved to the band's centre) or tie (the first metal revision tie
# moved 10 um east). The hole is cut around one group and not just that group, so that a layout with
# more groups than its reach needs still shows a point over 25 um from any group.
define SPARES_CORRUPT_CODE
import math
import re
import sys

case, source, target = sys.argv[1:4]
text = open(source).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
start = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
end = text.index("\nEND COMPONENTS", start.end()) + 1
statements = re.findall(r"[^;]*;[ \t]*\n?", text[start.end():end])
if "".join(statements) != text[start.end():end] or len(statements) != int(start.group(1)):
    sys.exit(f"{source}: COMPONENTS not read as {start.group(1)} statements")


def name_of(statement):
    return statement.split()[1].replace("\\", "")


def point_of(statement):
    match = re.search(r"(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
    return int(match.group(1)), int(match.group(2))


def moved(statement, x, y):
    return re.sub(r"(PLACED|FIXED|FIRM) \( -?\d+ -?\d+ \)", lambda m: f"{m.group(1)} ( {x} {y} )", statement, count=1)


groups = {}
for index, statement in enumerate(statements):
    match = re.match(r"spare_[a-z0-9]+_g(\d\d)_", name_of(statement))
    if match:
        groups.setdefault(match.group(1), []).append(index)
if not groups:
    sys.exit(f"{source}: no spare cell")

if case == "hole":
    first = min(groups)
    x, y = point_of(statements[groups[first][0]])
    margin = 2.0 * scale
    removed = []
    for number, members in sorted(groups.items()):
        points = [point_of(statements[index]) for index in members]
        dx = max(0.0, min(p[0] for p in points) - margin - x, x - max(p[0] for p in points) - margin)
        dy = max(0.0, min(p[1] for p in points) - margin - y, y - max(p[1] for p in points) - margin)
        if math.hypot(dx, dy) < 30.0 * scale:
            removed.append(number)
    dropped = {index for number in removed for index in groups[number]}
    statements = [s for index, s in enumerate(statements) if index not in dropped]
    print(f"hole: {len(dropped)} cells of groups {' '.join('g' + n for n in removed)} removed, around ({x / scale:g}, {y / scale:g})")
elif case == "band":
    pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
    heights = [int(h) for h in re.findall(r"- ray_state_\S+ [^;]*?(?:PLACED|FIXED|COVER) \( -?\d+ (-?\d+) \)", pins)]
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    if not heights:
        sys.exit(f"{source}: no ray_state pin")
    index = min(index for members in groups.values() for index in members)
    x, y = (die[0] + die[2]) // 2, (min(heights) + max(heights)) // 2
    statements[index] = moved(statements[index], x, y)
    print(f"band: {name_of(statements[index])} moved to ({x / scale:g}, {y / scale:g})")
elif case == "tie":
    ties = [index for index, s in enumerate(statements)
            if name_of(s).startswith("u_regs.u_metal_rev.") and re.search(r" TIE(HI|LO)x1_ASAP7", s)]
    if not ties:
        sys.exit(f"{source}: no metal revision tie")
    x, y = point_of(statements[ties[0]])
    statements[ties[0]] = moved(statements[ties[0]], x + round(10.0 * scale), y)
    print(f"tie: {name_of(statements[ties[0]])} moved 10 um east")
else:
    sys.exit(f"unknown case {case}")

with open(target, "w") as output:
    output.write(text[:start.start()] + f"COMPONENTS {len(statements)} ;\n" + "".join(statements) + text[end:])
endef

# Check one bad copy, which must fail on its own item
define SPARES_REJECT
	python3 -c "$$SPARES_CORRUPT" $(1) $(SPARES_BAD_SOURCE) $(SPARES_BAD)_$(1).def
	@if python3 scripts/measure_spares.py --def $(SPARES_BAD)_$(1).def --out $(SPARES_BAD)_$(1) \
	    > $(SPARES_BAD)_$(1).log; then \
	    echo "spares-bad: $(3) was accepted"; exit 1; \
	elif grep "^FAIL $(2):" $(SPARES_BAD)_$(1).log; then \
	    echo "spares-bad: $(3) rejected as it must be"; \
	else echo "spares-bad: $(3) failed, but not on $(2), see $(SPARES_BAD)_$(1).log"; exit 1; fi
endef

spares-bad: export SPARES_CORRUPT = $(SPARES_CORRUPT_CODE)
spares-bad:
	@mkdir -p $(OWN_DIR)/bad
	@python3 scripts/measure_spares.py --def $(SPARES_BAD_SOURCE) --out $(SPARES_BAD)_source > $(SPARES_BAD)_source.log; \
	for item in "spare reach" "spare band" "metal revision ties"; do \
	    grep -q "^PASS $$item:" $(SPARES_BAD)_source.log || \
	    { echo "spares-bad: $(SPARES_BAD_SOURCE) fails $$item already, see $(SPARES_BAD)_source.log"; exit 1; }; \
	done; echo "spares-bad: $(SPARES_BAD_SOURCE) passes reach, band and ties"
	$(call SPARES_REJECT,hole,spare reach,a hole among the groups)
	$(call SPARES_REJECT,band,spare band,a spare cell in the band)
	$(call SPARES_REJECT,tie,metal revision ties,a tie pair 10 um apart)
	@echo "spares-bad: every corrupted layout was rejected"
