# Tool commands and flags

# Synthesis
SYNTH ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_INPUTS := $(SYNTH_SCRIPT)
# Feedback tap count for floorplan trials; empty takes the top's default
FB_TAPS ?=
SYNTH_RUN = FB_TAPS=$(FB_TAPS) BUILD_DIR=$(BUILD) DESIGN=$(DESIGN) DESIGN_JSON=$(DESIGN_JSON) SDC_FILE=constraints/func.sdc SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH) $(SYNTH_SCRIPT)

# Place and route
PNR ?= laypnr
PNR_THREADS ?= 8
PNR_FLAGS = -exit -no_init -no_splash -threads $(PNR_THREADS)
PNR_RUN = $(PNR) $(PNR_FLAGS)

# Simulation
SIM ?= poppy
SIM_RUN = $(SIM) sim

# Equivalence
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 900
EQUIV_RUN = DESIGN=$(DESIGN) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) \
	EQUIV_HINTS=$(BUILD)/synth_stages tools/equiv.sh $(BUILD)

# Commands that the build needs on the path
EQUIV ?= eqcheck
TOOL_COMMANDS = $(SYNTH) $(PNR) $(SIM) $(EQUIV)
