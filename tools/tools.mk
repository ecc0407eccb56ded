# -----------------------------------------------------------------------------
# tools.mk
# Tool commands for synthesis, layout, simulation and equivalence
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Programs
# -----------------------------------------------------------------------------
SYNTH_EXE ?= gatesyn
PNR_EXE   ?= laypnr
SIM_EXE   ?= poppy
EQUIV_EXE ?= eqcheck

SYNTH_VERSION := $(shell $(SYNTH_EXE) --version 2>/dev/null)
PNR_VERSION   := $(shell $(PNR_EXE) --version 2>/dev/null)

# The stock flow runs every OpenROAD step on the router.
export OPENROAD_EXE := $(shell command -v $(PNR_EXE))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# $(call synthesize,LEVEL,FOLDER) writes FOLDER/LEVEL.v and its reports.
synthesize = SYNTH_TOP=$1 \
             SYNTH_RTL="$($1_RTL)" \
             SYNTH_BLACKBOXES="$($1_BLACKBOXES)" \
             SYNTH_SDC=constraints/$1.func.sdc \
             SYNTH_LIBS="$(call synthesis_libs,$1)" \
             SYNTH_LEFS="$(call synthesis_lefs,$1)" \
             SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" \
             SYNTH_OUT=$2 \
             PLATFORM_DIR=$(PLATFORM_DIR) \
             NUM_CORES=$(NUM_CORES) \
             $(SYNTH_EXE) tools/synth.tcl > $2/synth.log 2>&1

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# $(call layout_script,SCRIPT,LOG) runs one Tcl script in a fresh session.
layout_script = $(PNR_EXE) -no_init -threads $(NUM_CORES) -exit $1 > $2 2>&1

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
# Scan shift of a netlist, zero-delay with the cells' specify blocks off. The
# file list goes last, and the testbench top is scan_shift_tb.
SCAN_SIMULATE = $(SIM_EXE) sim -nospecify --threads 4 --top scan_shift_tb -f
