# -----------------------------------------------------------------------------
# Makefile
# Synthesis, layout and checks of the Wallowa-GDC levels
# -----------------------------------------------------------------------------
include tools/tools.mk

BUILD     ?= build/flow
NUM_CORES ?= 8
SIGNOFF   ?= signoff

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       = $(PLATFORM_DIR)/lef

.SECONDARY:
.DELETE_ON_ERROR:

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
# A level NAME needs NAME_RTL, NAME_MACROS (kit memories), constraints/NAME.func.sdc
# and constraints/NAME.shift.sdc, and flow/NAME/config.mk for the stock flow.
# NAME_BLACKBOXES are modules that synthesis leaves as instances, and NAME_VIEWS
# their Liberty views once they exist. The hooks in flow/NAME that begin with
# place belong to placement, all others to the floorplan.
warp_engine_RTL    ?= rtl/common/wallowa_pkg.sv \
                      $(filter-out %/wallowa_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
                      $(sort $(wildcard rtl/engine/*.sv))
warp_engine_MACROS  = fakeram_256x64

wallowa_RTL        ?= $(warp_engine_RTL) $(sort $(wildcard rtl/top/*.sv))
wallowa_MACROS      = fakeram7_2048x39
wallowa_BLACKBOXES  = warp_engine
wallowa_VIEWS      ?=

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# RVT first: synthesis takes its units and flops from the first library.
VT_ORDER = RVT LVT SLVT

slow_cell_libs = $(foreach vt,$(VT_ORDER),\
                   $(filter-out %_FAKE.lib,$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*))))

synthesis_libs = $(slow_cell_libs) $(foreach macro,$($1_MACROS),$(LIB_DIR)/$(macro).lib) $($1_VIEWS)
synthesis_lefs = $(LEF_DIR)/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(foreach macro,$($1_MACROS),$(LEF_DIR)/$(macro).lef)

# The platform's congestion list, clock gates (the RTL places them), latches,
# flops without a scan twin and flops other than RVT. Synthesis also leaves
# out the scan flops, which the floorplan swaps in.
LAYOUT_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DHL* DLL* \
                        DFFHQx4* DFFLQx4* DFFASRHQNx1* \
                        *DF*_ASAP7_75t_L *DF*_ASAP7_75t_SL
SYNTH_DONT_USE_CELLS  = $(LAYOUT_DONT_USE_CELLS) SDF*

# -----------------------------------------------------------------------------
# Stage keys
# -----------------------------------------------------------------------------
# A stage reruns when the checksums of its inputs change, never for a date,
# because a checkout lays every file anew. The key file is replaced only when
# its content differs.
define stamp
@mkdir -p $(@D)
@{ sha256sum $1 && echo '$2'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

results   = $(BUILD)/$1/results/asap7/$1/base
reports   = $(BUILD)/$1/reports/asap7/$1/base
level_sdc = constraints/$1.func.sdc constraints/$1.sdc /opt/signoff/sdc.tcl

floorplan_inputs = flow/$1/config.mk flow/common/scan_swap.tcl flow/common/write_def.tcl \
                   $(filter-out flow/$1/place%,$(wildcard flow/$1/*.tcl))
place_inputs     = flow/$1/config.mk flow/common/scan_stitch.tcl flow/common/place_repair.tcl \
                   flow/common/report_placed.tcl \
                   $(wildcard flow/$1/place*.tcl)

FORCE:

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synth_inputs = $($1_RTL) $($1_VIEWS) $(call level_sdc,$1) tools/synth.tcl tools/tools.mk
synth_words  = $(SYNTH_VERSION) $(notdir $(call synthesis_libs,$1)) $(SYNTH_DONT_USE_CELLS) $($1_BLACKBOXES)

$(BUILD)/%/synth.key: FORCE
	$(if $(strip $($*_RTL)),,$(error no RTL files for level $*))
	$(call stamp,$(call synth_inputs,$*),$(call synth_words,$*))

$(BUILD)/%/synth.done: $(BUILD)/%/synth.key
	rm -rf $(BUILD)/$*/synth
	mkdir -p $(BUILD)/$*/synth
	$(call synthesize,$*,$(BUILD)/$*/synth)
	cat $(BUILD)/$*/synth/summary.txt
	touch $@

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------
# The stock flow runs one stage at a time (its do- targets check no dates).
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/$1/config.mk \
         WORK_HOME=$(CURDIR)/$(BUILD)/$1 \
         NUM_CORES=$(NUM_CORES) \
         SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/$1/synth/$1.v \
         LEVEL_SDC=$(CURDIR)/constraints/$1.func.sdc \
         LEVEL_REPORTS=$(CURDIR)/$(BUILD)/$1 \
         DONT_USE_CELLS='$(LAYOUT_DONT_USE_CELLS)'

write_def = ODB_FILE=$1 DEF_FILE=$2 $(call layout_script,flow/common/write_def.tcl,$2.log)

$(BUILD)/%/floorplan.key: FORCE $(BUILD)/%/synth.done
	$(call stamp,$(BUILD)/$*/synth/$*.v $(call level_sdc,$*) $(call floorplan_inputs,$*),\
	  $(PNR_VERSION) $(FLOW_HOME) $(LAYOUT_DONT_USE_CELLS))

$(BUILD)/%/floorplan.done: $(BUILD)/%/floorplan.key
	rm -rf $(BUILD)/$*/results $(BUILD)/$*/logs $(BUILD)/$*/reports $(BUILD)/$*/objects
	mkdir -p $(call results,$*)
	cp $(BUILD)/$*/synth/$*.v $(call results,$*)/1_2_yosys.v
	echo 'source $(CURDIR)/constraints/$*.func.sdc' > $(call results,$*)/1_2_yosys.sdc
	$(call orfs,$*) do-1_synth do-floorplan
	$(call write_def,$(call results,$*)/2_floorplan.odb,$(BUILD)/$*/floorplan.def)
	touch $@

$(BUILD)/%/place.key: FORCE $(BUILD)/%/floorplan.done
	$(call stamp,$(BUILD)/$*/floorplan.key $(call place_inputs,$*),$(PNR_VERSION))

# The placed report runs in a session of its own on the saved database. The
# stock flow's run target hides a script's failure, so the report is removed
# first and must exist after.
$(BUILD)/%/place.done: $(BUILD)/%/place.key
	rm -f $(call results,$*)/3_* $(BUILD)/$*/global_place.def $(BUILD)/$*/placed.def \
	      $(BUILD)/$*/placed_timing.rpt $(BUILD)/$*/scan_chains.txt
	$(call orfs,$*) do-place
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=3_report_placed
	test -s $(BUILD)/$*/placed_timing.rpt
	$(call write_def,$(call results,$*)/3_3_place_gp.odb,$(BUILD)/$*/global_place.def)
	$(call write_def,$(call results,$*)/3_place.odb,$(BUILD)/$*/placed.def)
	touch $@

include flow/wallowa/views.mk
include flow/layout_stages.mk

# -----------------------------------------------------------------------------
# Checks and pictures
# -----------------------------------------------------------------------------
# The floorplan check and its bad input. The broken copy must fail with each
# line of the expected list, and the placed design must pass.
check-floorplan-%: $(BUILD)/%/place.done
	LEVEL=$* DEF_FILE=$(BUILD)/$*/placed.def LEF_FILES="$(call synthesis_lefs,$*) $($*_LAYOUT_LEFS)" \
	openroad -no_init -exit scripts/check_floorplan.tcl

floorplan_case = tests/cases/check_floorplan

test-check-floorplan: $(BUILD)/wallowa/place.done
	LEF_FILES="$(call synthesis_lefs,wallowa) $(wallowa_LAYOUT_LEFS)" \
	DEF_FILE=$(BUILD)/wallowa/placed.def BAD_DEF_FILE=$(BUILD)/wallowa/broken.def \
	openroad -no_init -exit $(floorplan_case)/break_floorplan.tcl > $(BUILD)/wallowa/broken.log 2>&1
	! LEVEL=wallowa DEF_FILE=$(BUILD)/wallowa/broken.def \
	  LEF_FILES="$(call synthesis_lefs,wallowa) $(wallowa_LAYOUT_LEFS)" \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/wallowa/check_broken.log 2>&1
	while IFS= read -r line; do \
	  grep -qF -- "$$line" $(BUILD)/wallowa/check_broken.log || { echo "not reported: $$line"; exit 1; }; \
	done < $(floorplan_case)/expected.txt
	$(MAKE) --no-print-directory check-floorplan-wallowa

early-%: $(BUILD)/%/place.done
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/placed.def

picture-%: $(BUILD)/%/place.done
	QT_QPA_PLATFORM=offscreen \
	LEF_FILES="$(call synthesis_lefs,$*) $($*_LAYOUT_LEFS)" \
	DEF_FILE=$(BUILD)/$*/placed.def \
	IMAGE_FILE=$(BUILD)/$*/placed.png \
	openroad -no_init -exit flow/common/picture.tcl > $(BUILD)/$*/picture.log 2>&1

# The README's picture, from the placed top at a small size
readme-picture: $(BUILD)/wallowa/place.done
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=900 \
	LEF_FILES="$(call synthesis_lefs,wallowa) $(wallowa_LAYOUT_LEFS)" \
	DEF_FILE=$(BUILD)/wallowa/placed.def \
	IMAGE_FILE=doc/images/wallowa_placed.png \
	openroad -no_init -exit flow/common/picture.tcl > $(BUILD)/wallowa/readme_picture.log 2>&1

model:
	model/murphi/run.sh

# -----------------------------------------------------------------------------
# Level names
# -----------------------------------------------------------------------------
synth-%:     $(BUILD)/%/synth.done ;
floorplan-%: $(BUILD)/%/floorplan.done ;
place-%:     $(BUILD)/%/place.done ;

synth-engine:     synth-warp_engine
synth-top:        synth-wallowa
floorplan-engine: floorplan-warp_engine
floorplan-top:    floorplan-wallowa
place-engine:     place-warp_engine
place-top:        place-wallowa
early-engine:     early-warp_engine
early-top:        early-wallowa
picture-engine:   picture-warp_engine
picture-top:      picture-wallowa
check-floorplan-engine: check-floorplan-warp_engine
check-floorplan-top:    check-floorplan-wallowa

clean-%:
	rm -rf $(BUILD)/$*

.PHONY: FORCE model readme-picture synth-engine synth-top floorplan-engine floorplan-top place-engine \
        place-top early-engine early-top picture-engine picture-top \
        check-floorplan-engine check-floorplan-top test-check-floorplan

# -----------------------------------------------------------------------------
# Bus lengths
# -----------------------------------------------------------------------------
# The placed top against the bus table, and the check's own bad input, which
# must fail with every line of its expected list.
bus_case = tests/cases/bus_lengths

check-buses: $(BUILD)/wallowa/place.done
	DEF_FILE=$(BUILD)/wallowa/placed.def TABLE_FILE=doc/bus_table.rst \
	LEF_FILES="$(call synthesis_lefs,wallowa) $(wallowa_LAYOUT_LEFS)" \
	openroad -no_init -exit scripts/bus_lengths.tcl

test-bus-lengths:
	! DEF_FILE=$(bus_case)/station_far.def TABLE_FILE=$(bus_case)/bus_table.rst \
	  LEF_FILES="$(call synthesis_lefs,wallowa)" \
	  openroad -no_init -exit scripts/bus_lengths.tcl > $(BUILD)/bus_lengths_case.log 2>&1
	while IFS= read -r line; do \
	  grep -qF -- "$$line" $(BUILD)/bus_lengths_case.log || { echo "not reported: $$line"; exit 1; }; \
	done < $(bus_case)/expected.txt

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# Each sign-off run has a folder of its own. A run ends in SIGNOFF OPEN or
# PARTIAL while every miss stands in signoff/pending, and a
# project check fails unless signoff/pending lists its key.
CI_OUT   = build/ci
CI_CORES = 4

ci: ci-function ci-layout

ci-function:
	$(SIGNOFF) run signoff/warp_engine.toml --only lock,design,bench,mutants \
	  -j $(CI_CORES) --out $(CI_OUT)/warp_engine.function
	$(SIGNOFF) run signoff/wallowa.toml --only lock,design,bench,mutants \
	  -j $(CI_CORES) --out $(CI_OUT)/wallowa.function

ci-layout:
	$(MAKE) --no-print-directory place-engine
	$(MAKE) --no-print-directory views-engine
	$(MAKE) --no-print-directory place-top
	$(SIGNOFF) run signoff/warp_engine.toml --early $(BUILD)/warp_engine/placed.def \
	  -j $(CI_CORES) --out $(CI_OUT)/warp_engine.early
	$(SIGNOFF) run signoff/wallowa.toml --early $(BUILD)/wallowa/placed.def \
	  -j $(CI_CORES) --out $(CI_OUT)/wallowa.early
	scripts/own_check.sh floorplan_engine $(MAKE) --no-print-directory check-floorplan-engine
	scripts/own_check.sh floorplan_top $(MAKE) --no-print-directory check-floorplan-top
	$(MAKE) --no-print-directory test-check-floorplan
	scripts/own_check.sh bus_lengths $(MAKE) --no-print-directory check-buses
	$(MAKE) --no-print-directory test-bus-lengths

.PHONY: check-buses test-bus-lengths ci ci-function ci-layout

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
# Every chain of a level's final netlist traced and shifted in simulation.
# SCAN_NETLIST names another netlist of the level.
scan_case   = tests/cases/scan_shift
scan_models = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
              sim/models/fakeram_256x64.sv sim/models/fakeram7_2048x39.sv
scan_chains = $(shell sed -n 's/^export SCAN_CHAINS *= *//p' flow/$1/config.mk)

# $(call scan_shift,NETLIST,LEVEL,FOLDER)
scan_shift = python3 scripts/scan_shift.py --netlist $1 --work $3 \
               --lef $(call synthesis_lefs,$2) $($2_LAYOUT_LEFS) \
               --models $(scan_models) --simulate "$(SCAN_SIMULATE)"

scan-shift-%:
	$(call scan_shift,$(or $(SCAN_NETLIST),$(call results,$*)/6_final.v),$*,build/scan/$*) \
	  --chains $(call scan_chains,$*)

scan-shift-engine: scan-shift-warp_engine
scan-shift-top:    scan-shift-wallowa

# The two-chain case must pass, and each of its broken copies must fail with
# every line of its expected list.
scan_variants = swapped cut gate_off

test-scan-shift:
	@mkdir -p build/scan/test
	$(call scan_shift,$(scan_case)/chains.v,warp_engine,build/scan/test/chains) \
	  > build/scan/test/chains.log 2>&1 || { cat build/scan/test/chains.log; exit 1; }
	for variant in $(scan_variants); do \
	  sed -f $(scan_case)/$$variant.sed $(scan_case)/chains.v > build/scan/test/$$variant.v || exit 1; \
	  ! $(call scan_shift,build/scan/test/$$variant.v,warp_engine,build/scan/test/$$variant) \
	    > build/scan/test/$$variant.log 2>&1 || { echo "$$variant: passed"; exit 1; }; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$line" build/scan/test/$$variant.log || { echo "$$variant: not reported: $$line"; exit 1; }; \
	  done < $(scan_case)/$$variant.txt || exit 1; \
	done

.PHONY: scan-shift-engine scan-shift-top test-scan-shift
