# Speed grades of the block and the three-lane derivative
#
# make TARGET GRADE=1100 builds and signs off the 1,100 MHz grade. Without GRADE, the 1,000 MHz grade of
# release 1.0 builds into build/ as before. Both grades share the RTL, the testbench, the floorplan, grid, band
# and pin scripts, the body of the constraints and every stage of the flow; what differs is set here, once for
# each grade, and in the grade's constraints file, which holds its core period (constraints/grade_*.sdc).

GRADE ?= 1000

ifeq ($(GRADE),1000)
# Release 1.0: its build folder, sign-off configuration and layout picture keep their names
BUILD := build
SIGNOFF_CONFIG := signoff/mattock_cvd.toml
ROUTED_PICTURE := doc/images/routed.png
BAND_PICTURE := doc/images/band_congestion.png
# Synthesis maps to LVT alone; the flow's repair may still take RVT and SLVT, and took 4.5% SLVT
SYNTH_VTS := LVT
# The clock tree's skew bound of 20 ps, in the router's options file
PNR_OPTIONS := tools/pnr_options.tcl
else ifeq ($(GRADE),1100)
# The 1,100 MHz grade builds beside it, so that both can stand at once
BUILD := build/1100
SIGNOFF_CONFIG := signoff/mattock_cvd_1100.toml
ROUTED_PICTURE := doc/images/routed_1100.png
BAND_PICTURE := doc/images/band_congestion_1100.png
# Synthesis maps to LVT and SLVT, LVT first so that flip-flops and clock buffers stay LVT. With LVT alone at
# 909 ps, setup at SS missed by 217 ps after the tree before repair, and the repaired netlist overflowed 3 gcell
# edges at the register port's pins; with SLVT offered it missed by 128 ps there, routed without overflow and
# kept 9.1% SLVT, against the 32% cap (runs/grade_1100.rst, attempt 1)
SYNTH_VTS := LVT SLVT
# The clock tree's skew bound of 20 ps, in the router's options file (runs/grade_1100.rst, attempt 2)
PNR_OPTIONS := tools/pnr_options_1100.tcl
else ifeq ($(GRADE),l3)
# The three-lane derivative at 1,000 MHz: its own outline, floorplan and pins, under the level name
# mattock_cvd_l3; the core period and constraints are the 1,000 MHz grade's
BUILD := build/mattock_cvd_l3
SIGNOFF_CONFIG := signoff/mattock_cvd_l3.toml
ROUTED_PICTURE := doc/images/routed_l3.png
BAND_PICTURE := doc/images/band_congestion_l3.png
SYNTH_VTS := LVT
PNR_OPTIONS := tools/pnr_options.tcl
GRADE_SDC := constraints/grade_1000.sdc
LEVEL_TCL := flow/level_mattock_cvd_l3.tcl
# Its hand-off views are written again under the level's name, so that both blocks can stand in one library
HANDOFF_CELL := mattock_cvd_l3
else
$(error GRADE is 1000, 1100 or l3, not '$(GRADE)')
endif

# The level's outline and floorplan settings: both grades share the two-lane block's
LEVEL_TCL ?= flow/level_mattock_cvd.tcl

# The grade's core period in ps, read ahead of each mode's constraints
GRADE_SDC ?= constraints/grade_$(GRADE).sdc
CLK_PERIOD_PS := $(shell sed -n 's/^set clk_period \([0-9][0-9]*\)$$/\1/p' $(GRADE_SDC))
ifeq ($(CLK_PERIOD_PS),)
$(error no 'set clk_period' line in $(GRADE_SDC))
endif
CLK_PERIOD_NS := $(shell python3 -c 'print($(CLK_PERIOD_PS) / 1000)')
GRADE_DESIGN := $(if $(filter 1000,$(GRADE)),design.json,design_$(GRADE).json)

# The lane count of the level's design description (its CVD_LANES define), else the RTL's default of 2
LANES := $(shell python3 -c 'import json; print(json.load(open("$(GRADE_DESIGN)")).get("defines", {}).get("CVD_LANES", 2))')
ifeq ($(LANES),)
$(error cannot read the lane count from $(GRADE_DESIGN))
endif
