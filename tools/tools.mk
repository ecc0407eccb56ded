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

# The router's own tree option, which copies a clock gate for each cluster of
# its registers. A level's CTS_ARGS take it by this name.
export CTS_TOOL_ARGS = -clone_clock_gates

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

# One bench run in four states, from a folder that holds the project's rtl,
# sim, model and tb. The plusargs go last.
BENCH_SIMULATE = $(SIM_EXE) sim --threads 1 --timescale 1ns/1ps --top wallowa_tb -f tb/files.f

# Activity of one bench run as SAIF, from a time in ps to the end of the run.
# The simulator leaves out unpacked arrays, which hold most registers, unless
# +vcd_arrays asks for them.
# $(call activity_simulate,PLUSARGS,FROM_PS,SAIF,LOG)
activity_simulate = $(SIM_EXE) sim --threads 4 --timescale 1ns/1ps --top wallowa_tb \
                      -f tb/files.f $1 +vcd_arrays \
                      --activity $3 --activity-from $2 --activity-scope wallowa_tb.dut > $4 2>&1

# A unit testbench, four-state, or from random two-state values in MODULE.
# A failed assertion ends the run with exit 1.
# $(call unit_simulate,TOP,FILELIST,PLUSARGS,LOG[,MODULE])
unit_simulate = $(SIM_EXE) sim --timescale 1ns/1ps --seed 1 --top $1 -f $2 \
                  $(if $5,--two-state=random:1 --two-state-module $5) $3 > $4 2>&1

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------
# $(call prove_equivalence,LEVEL,NETLIST,FOLDER) proves NETLIST equal to the
# level's RTL. It exits with 1 where a difference is found and with 2 where
# the proof is undecided or cannot run.
prove_equivalence = SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) \
                    SYNTH_TOP=$1 \
                    SYNTH_RTL="$($1_RTL)" \
                    SYNTH_BLACKBOXES="$($1_BLACKBOXES)" \
                    SYNTH_SDC=constraints/$1.func.sdc \
                    SYNTH_LIBS="$(call synthesis_libs,$1)" \
                    SYNTH_LEFS="$(call synthesis_lefs,$1)" \
                    SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" \
                    PLATFORM_DIR=$(PLATFORM_DIR) \
                    NUM_CORES=$(EQUIV_THREADS) \
                    EQUIV_LIBS="$(call equivalence_libs,$1)" \
                    EQUIV_CLOCK=$(EQUIV_CLOCK) \
                    EQUIV_HELD="$(EQUIV_HELD)" \
                    EQUIV_UNCHECKED_OUTPUTS="$(EQUIV_UNCHECKED_OUTPUTS)" \
                    EQUIV_BUDGET=$(EQUIV_BUDGET) \
                    tools/equiv.sh $2 $3
