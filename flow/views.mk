# -----------------------------------------------------------------------------
# views.mk
# Hand-off views of both levels
# -----------------------------------------------------------------------------
# Included by the Makefile after the layout stages. The views are written from
# each level's final database as it stands. No target here builds a layout
# stage, and a missing database stops the level's views.
VIEWS        ?= build/views
PYTHON_EXE   ?= python3
VIEW_CORNERS  = SS TT FF
VIEW_MODES    = func shift

# -----------------------------------------------------------------------------
# Final databases
# -----------------------------------------------------------------------------
# A stage that later replaces a level's final database, such as an ECO, points
# its variable here at the new one. The GDS and the extracted parasitics are
# the ones that the flow writes beside it. The kit's extraction rules hold a
# single model, so the parasitics of every corner are that one file.
views_source_warp_engine ?= $(call eco_results,warp_engine)/6_final.odb
views_source_wallowa     ?= $(call eco_results,wallowa)/6_final.odb

views_gds  = $(basename $(views_source_$1)).gds
views_spef = $(basename $(views_source_$1)).spef

# -----------------------------------------------------------------------------
# Libraries and abstracts
# -----------------------------------------------------------------------------
# The top reads the engine through the engine's own hand-off views.
views_block_libs_wallowa = $(VIEWS)/warp_engine/warp_engine_$1.lib
views_block_lefs_wallowa = $(VIEWS)/warp_engine/warp_engine.lef

views_libs = $(call view_cell_libs,$2) $(call view_macro_libs,$1) $(call views_block_libs_$1,$2)
views_lefs = $(call synthesis_lefs,$1) $(views_block_lefs_$1)

views_corner_libs = $(foreach corner,$(VIEW_CORNERS),VIEW_LIB_FILES_$(corner)="$(call views_libs,$1,$(corner))")

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
# $(call views_corner,LEVEL,CORNER,ABSTRACT) copies the parasitics under the
# corner's name and writes its Liberty view, and with ABSTRACT 1 the LEF and
# the netlist.
views_corner = cp $(call views_spef,$1) $(VIEWS)/$1.new/$1_$2.spef && \
               VIEW_CORNER=$2 VIEW_ABSTRACT=$3 VIEW_DIR=$(VIEWS)/$1.new DESIGN_NAME=$1 \
               VIEW_LIB_FILES="$(call views_libs,$1,$2)" VIEW_ODB=$(views_source_$1) \
               VIEW_SDC=constraints/$1.func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
               $(call layout_script,flow/common/views_corner.tcl,$(VIEWS)/$1.new/logs/corner_$2.log) \
               || { tail -5 $(VIEWS)/$1.new/logs/corner_$2.log; exit 2; }

# $(call views_sdc,LEVEL,MODE) writes one mode's stand-alone SDC and the timing
# that the project's SDC gives.
views_sdc = VIEW_MODE=$2 VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_DIR=$(VIEWS)/$1.new DESIGN_NAME=$1 \
            $(call views_corner_libs,$1) VIEW_ODB=$(views_source_$1) VIEW_SDC=constraints/$1.$2.sdc \
            $(call layout_script,flow/common/views_sdc.tcl,$(VIEWS)/$1.new/logs/sdc_$2.log) \
            || { tail -5 $(VIEWS)/$1.new/logs/sdc_$2.log; exit 2; }

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# Each mode's SDC is read alone, with the hand-off netlist, abstracts and
# parasitics, and must time exactly as the project's SDC did. The abstract
# and the Liberty views are read in a fresh session, and the GDS must hold the
# macros of the level, with the engine's own layout merged into the top.
views_gds_cells_warp_engine = --cell fakeram_256x64=1
views_gds_cells_wallowa     = --cell fakeram7_2048x39=64 --cell warp_engine=4 \
                              --same warp_engine=$(VIEWS)/warp_engine/warp_engine.gds

# The Tcl checks run through check_session.tcl, so that a check exits 1 when a
# view misses and 2 when it could not run.
view_check = CHECK_SCRIPT=$1 $(call layout_script,scripts/check_session.tcl,$2)

# $(call views_timing,LEVEL,MODE,FOLDER,SDC,SUMMARY) times the views in FOLDER
# with SDC alone and compares the SUMMARY with the project's SDC's.
views_timing = VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_DIR=$3 DESIGN_NAME=$1 \
               $(call views_corner_libs,$1) CHECK_LEF_FILES="$(call views_lefs,$1)" \
               CHECK_SDC=$4 CHECK_SUMMARY=$5 \
               $(call view_check,scripts/view_timing.tcl,$(5:.txt=.log)); \
               status=$$?; test $$status -eq 0 || { tail -5 $(5:.txt=.log); exit $$status; }; \
               diff $3/logs/timing_$2_project.txt $5 \
               || { echo "views: $(notdir $4) does not time as the project's SDC"; exit 1; }

# $(call views_abstract,LEVEL,FOLDER)
views_abstract = VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_DIR=$2 DESIGN_NAME=$1 \
                 TECH_LEF=$(LEF_DIR)/asap7_tech_1x_201209.lef \
                 $(call view_check,scripts/view_abstract.tcl,$2/logs/check_abstract.log); \
                 status=$$?; grep '^view abstract\|could not run' $2/logs/check_abstract.log; exit $$status

views_gds_check = $(PYTHON_EXE) scripts/gds_cells.py $(VIEWS)/$1.new/$1.gds $1 --lef $(VIEWS)/$1.new/$1.lef \
                  $(views_gds_cells_$1) > $(VIEWS)/$1.new/logs/check_gds.log 2>&1; \
                  status=$$?; cat $(VIEWS)/$1.new/logs/check_gds.log; exit $$status

# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------
views_inputs = $(views_source_$1) $(call views_gds,$1) $(call views_spef,$1) \
               $(call level_sdc,$1) constraints/$1.shift.sdc \
               flow/common/views_corner.tcl flow/common/views_sdc.tcl flow/common/timing_summary.tcl \
               scripts/view_timing.tcl scripts/view_abstract.tcl scripts/gds_cells.py \
               $(foreach corner,$(VIEW_CORNERS),$(call views_block_libs_$1,$(corner))) \
               $(views_block_lefs_$1) $(if $(filter wallowa,$1),$(VIEWS)/warp_engine/warp_engine.gds)

$(VIEWS)/wallowa.key: $(VIEWS)/warp_engine.done

$(VIEWS)/%.key: FORCE
	@test -s $(views_source_$*) || { echo "views: no database $(views_source_$*) for $*"; exit 1; }
	@test -s $(call views_gds,$*) || { echo "views: no GDS $(call views_gds,$*) for $*"; exit 1; }
	@test -s $(call views_spef,$*) || { echo "views: no parasitics $(call views_spef,$*) for $*"; exit 1; }
	$(call stamp,$(call views_inputs,$*),$(PNR_VERSION) $(VIEW_CORNERS) $(notdir $(call views_lefs,$*)))

# The views are written into a fresh folder that replaces the level's folder
# only once every view is written and checked.
$(VIEWS)/%.done: $(VIEWS)/%.key
	rm -rf $(VIEWS)/$*.new $@
	mkdir -p $(VIEWS)/$*.new/logs
	$(call views_corner,$*,SS,1)
	$(call views_corner,$*,TT,0)
	$(call views_corner,$*,FF,0)
	$(call views_sdc,$*,func)
	$(call views_sdc,$*,shift)
	cp $(call views_gds,$*) $(VIEWS)/$*.new/$*.gds
	@$(call views_abstract,$*,$(VIEWS)/$*.new)
	$(call views_timing,$*,func,$(VIEWS)/$*.new,$(VIEWS)/$*.new/$*_func.sdc,$(VIEWS)/$*.new/logs/timing_func_handoff.txt)
	$(call views_timing,$*,shift,$(VIEWS)/$*.new,$(VIEWS)/$*.new/$*_shift.sdc,$(VIEWS)/$*.new/logs/timing_shift_handoff.txt)
	@$(call views_gds_check,$*)
	cp $(VIEWS)/$*.key $(VIEWS)/$*.new/source.txt
	rm -rf $(VIEWS)/$*
	mv $(VIEWS)/$*.new $(VIEWS)/$*
	touch $@

views-%: $(VIEWS)/%.done ;

# views-engine, which publishes the engine's views for the top's own layout,
# is another target (flow/wallowa/views.mk).
views: views-warp_engine views-wallowa

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------
# Each must fail with its line of the expected list and its exit status. A
# missing database or GDS cannot be read (2), and an SDC that sources the
# sign-off procedures, the engine's abstract without one pin, the engine's SDC
# with one budget widened and a top GDS with an engine missing and none merged
# are views that miss (1).
views_case = tests/cases/views
views_test = build/views_test

views_test_timing = $(call views_timing,warp_engine,func,$(VIEWS)/warp_engine,$1,$(views_test)/$2.txt)

test-views: $(VIEWS)/warp_engine.done
	rm -rf $(views_test)
	mkdir -p $(views_test)/pin/logs
	$(call expect_exit,2,$(MAKE) --no-print-directory views-warp_engine VIEWS=$(views_test) \
	  views_source_warp_engine=$(views_case)/missing/6_final.odb > $(views_test)/cases.log 2>&1)
	$(call expect_exit,1,( $(call views_test_timing,$(views_case)/sourced.sdc,sourced) ) \
	  >> $(views_test)/cases.log 2>&1)
	sed -f $(views_case)/pin.sed $(VIEWS)/warp_engine/warp_engine.lef > $(views_test)/pin/warp_engine.lef
	ln -s $(abspath $(wildcard $(VIEWS)/warp_engine/warp_engine_*.lib)) $(views_test)/pin/
	$(call expect_exit,1,( $(call views_abstract,warp_engine,$(views_test)/pin) ) >> $(views_test)/cases.log 2>&1)
	sed -f $(views_case)/budget.sed $(VIEWS)/warp_engine/warp_engine_func.sdc > $(views_test)/budget.sdc
	! cmp -s $(views_test)/budget.sdc $(VIEWS)/warp_engine/warp_engine_func.sdc
	$(call expect_exit,1,( $(call views_test_timing,$(views_test)/budget.sdc,budget) ) \
	  >> $(views_test)/cases.log 2>&1)
	$(PYTHON_EXE) $(views_case)/make_gds.py $(views_test)/wallowa.gds $(views_test)/wallowa.lef
	$(call expect_exit,1,$(PYTHON_EXE) scripts/gds_cells.py $(views_test)/wallowa.gds wallowa \
	  --lef $(views_test)/wallowa.lef $(views_gds_cells_wallowa) >> $(views_test)/cases.log 2>&1)
	$(call expect_exit,2,$(PYTHON_EXE) scripts/gds_cells.py $(views_case)/missing.gds wallowa \
	  --lef $(views_test)/wallowa.lef >> $(views_test)/cases.log 2>&1)
	$(call expect_lines,$(views_case)/expected.txt,$(views_test)/cases.log)

.PHONY: views test-views

# -----------------------------------------------------------------------------
# Integration tables
# -----------------------------------------------------------------------------
# The engine's pin table and the tables of the integration document, from the
# hand-off views, the sign-off runs and the project's reports. Each run is
# named in the tables by the name given here.
HANDOFF_VIEWS_RUN  ?= V4
HANDOFF_TOP_RUN    ?= build/signoff/wallowa
HANDOFF_TOP_NAME   ?= F15
HANDOFF_ENGINE_RUN ?= build/signoff/warp_engine
HANDOFF_ENGINE_NAME ?= F12
HANDOFF_IDLE       ?= $(IDLE_OUT)/idle_power.rpt
HANDOFF_IDLE_NAME  ?= F12 and F15

handoff_sdcs = $(foreach mode,$(VIEW_MODES),--sdc $(mode)=$(VIEWS)/$1/$1_$(mode).sdc)

handoff-docs: $(VIEWS)/warp_engine.done $(VIEWS)/wallowa.done
	python3 scripts/engine_pins.py --lef $(VIEWS)/warp_engine/warp_engine.lef \
	  --config signoff/warp_engine.toml $(call handoff_sdcs,warp_engine) --run $(HANDOFF_VIEWS_RUN) \
	  > $(VIEWS)/engine_pins.rst
	python3 scripts/handoff_tables.py --lef $(VIEWS)/wallowa/wallowa.lef \
	  --config signoff/wallowa.toml $(call handoff_sdcs,wallowa) --layout-run $(HANDOFF_VIEWS_RUN) \
	  --top-run $(HANDOFF_TOP_RUN) $(HANDOFF_TOP_NAME) \
	  --engine-run $(HANDOFF_ENGINE_RUN) $(HANDOFF_ENGINE_NAME) \
	  --flow-report $(BUILD)/wallowa/final_report.rpt \
	  --chains warp_engine=$(BUILD)/warp_engine/scan_chains.txt --chains wallowa=$(BUILD)/wallowa/scan_chains.txt \
	  --idle $(HANDOFF_IDLE) "$(HANDOFF_IDLE_NAME)" > $(VIEWS)/handoff_tables.rst
	mv $(VIEWS)/engine_pins.rst $(VIEWS)/handoff_tables.rst doc/

.PHONY: handoff-docs
