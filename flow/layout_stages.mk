# -----------------------------------------------------------------------------
# layout_stages.mk
# Clock tree, routing, final and view stages
# -----------------------------------------------------------------------------
# Included by the Makefile after the placement rules. A stage's hooks are the
# files of flow/common and flow/LEVEL whose names begin with the stage.
layout_stages = cts route final views
stage_hooks   = $(sort $(wildcard flow/common/$2*.tcl flow/$1/$2*.tcl))

# Hooks of these stages are no inputs of the floorplan.
$(eval floorplan_inputs_before_stages = $(value floorplan_inputs))
floorplan_inputs = $(filter-out $(foreach stage,$(layout_stages),flow/$1/$(stage)%),\
                     $(call floorplan_inputs_before_stages,$1))

stage_report = $(call orfs,$1) run RUN_SCRIPT=$(CURDIR)/flow/common/report_layout.tcl \
                 RUN_LOG_NAME_STEM=$2_report LAYOUT_STAGE=$2

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
cts_inputs = flow/$1/config.mk flow/common/wire_rc.tcl flow/common/report_layout.tcl \
             $(call stage_hooks,$1,cts)

$(BUILD)/%/cts.key: FORCE $(BUILD)/%/place.done
	$(call stamp,$(BUILD)/$*/place.key $(call cts_inputs,$*),$(PNR_VERSION))

$(BUILD)/%/cts.done: $(BUILD)/%/cts.key
	rm -f $(call results,$*)/4_* $(BUILD)/$*/cts.def $(BUILD)/$*/cts_report.rpt
	$(call orfs,$*) do-cts
	$(call stage_report,$*,cts)
	test -s $(BUILD)/$*/cts_report.rpt
	$(call write_def,$(call results,$*)/4_cts.odb,$(BUILD)/$*/cts.def)
	touch $@

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# The stage repairs slew, setup and hold on the global routes, and its last
# hook writes the report.
route_inputs = flow/$1/config.mk flow/common/report_layout.tcl $(call stage_hooks,$1,route)
grt_log      = $(BUILD)/$1/logs/asap7/$1/base/5_1_grt.log

$(BUILD)/%/grt.key: FORCE $(BUILD)/%/cts.done
	$(call stamp,$(BUILD)/$*/cts.key $(call route_inputs,$*),$(PNR_VERSION))

$(BUILD)/%/grt.done: $(BUILD)/%/grt.key
	rm -f $(call results,$*)/5_* $(BUILD)/$*/grt.def $(BUILD)/$*/grt_report.rpt
	$(call orfs,$*) do-5_1_grt LAYOUT_STAGE=grt
	test -s $(BUILD)/$*/grt_report.rpt
	$(call write_def,$(call results,$*)/5_1_grt.odb,$(BUILD)/$*/grt.def)
	touch $@

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# Detailed routing starts only from a global route whose overflow is at most
# ROUTE_OVERFLOW_MAX tracks and whose setup slack at the slow corner is at
# least ROUTE_SETUP_FLOOR (ps). Both figures are read from the stage's own
# files. A level may set its own limits (ROUTE_OVERFLOW_MAX_wallowa), and
# signoff/pending must then say why.
ROUTE_SETUP_FLOOR  ?= -15
ROUTE_OVERFLOW_MAX ?= 0

# The top's global route ends over the router's adjusted capacity on M4 and
# M6, though every gcell edge keeps free tracks, and its clock gate enables
# miss setup (signoff/pending, routability_top).
ROUTE_SETUP_FLOOR_wallowa  ?= -150
ROUTE_OVERFLOW_MAX_wallowa ?= 15000

route_limit = $(or $($1_$2),$($1))

route_gate = awk -v floor=$(call route_limit,ROUTE_SETUP_FLOOR,$1) \
                 -v most=$(call route_limit,ROUTE_OVERFLOW_MAX,$1) ' \
  $$1 == "Total" && $$4 ~ /%$$/ { overflow = $$NF } \
  $$1 == "setup_wns_slow" { wns = $$2 } \
  END { \
    if (overflow == "" || wns == "") { print "route gate: overflow or setup slack not found"; exit 1 } \
    printf "route gate: overflow %d (at most %d), setup WNS %.1f ps (at least %.1f)\n", overflow, most, wns, floor; \
    if (overflow > most || wns < floor) exit 1 }' $(grt_log) $(BUILD)/$1/grt_report.rpt

$(BUILD)/%/route.key: FORCE $(BUILD)/%/grt.done
	$(call stamp,$(BUILD)/$*/grt.key,$(PNR_VERSION) $(call route_limit,ROUTE_SETUP_FLOOR,$*) \
	  $(call route_limit,ROUTE_OVERFLOW_MAX,$*))

$(BUILD)/%/route.done: $(BUILD)/%/route.key
	$(call route_gate,$*)
	rm -f $(call results,$*)/5_2_* $(call results,$*)/5_3_* $(call results,$*)/5_route.* \
	      $(BUILD)/$*/route.def
	$(call orfs,$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$(call results,$*)/5_route.odb,$(BUILD)/$*/route.def)
	touch $@

# -----------------------------------------------------------------------------
# Final stage and GDS
# -----------------------------------------------------------------------------
# The stock final report extracts the parasitics once, into 6_final.spef. The
# report of this stage reads that file for each corner in a session of its own.
final_inputs = flow/common/report_layout.tcl $(call stage_hooks,$1,final) $(final_inputs_$1)

$(BUILD)/%/final.key: FORCE $(BUILD)/%/route.done
	$(call stamp,$(BUILD)/$*/route.key $(call final_inputs,$*),$(PNR_VERSION))

$(BUILD)/%/final.done: $(BUILD)/%/final.key
	rm -f $(call results,$*)/6_* $(BUILD)/$*/final.def $(BUILD)/$*/final_report.rpt
	$(call orfs,$*) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call orfs,$*) do-gds $(final_gds_$*)
	test -s $(call results,$*)/6_final.gds
	$(call stage_report,$*,final)
	test -s $(BUILD)/$*/final_report.rpt
	$(call write_def,$(call results,$*)/6_final.odb,$(BUILD)/$*/final.def)
	touch $@

# -----------------------------------------------------------------------------
# Views of the routed level
# -----------------------------------------------------------------------------
# Each corner's Liberty view is written in a session that has only that
# corner loaded, from the extracted parasitics. The abstract comes with the
# slow view.
final_views     = $(BUILD)/$1/final_views
view_cell_libs  = $(foreach vt,$(VT_ORDER),$(filter-out %_FAKE.lib %_250407.lib.gz,\
                    $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$1_nldm_*))))
view_macro_libs = $(foreach macro,$($1_MACROS),$(LIB_DIR)/$(macro).lib)

# $(call final_view,LEVEL,CORNER,PROCESS,LEF)
final_view = VIEW_CORNER=$2 VIEW_LEF=$4 VIEW_DIR=$(call final_views,$1) \
             VIEW_LIB_FILES="$(call view_cell_libs,$3) $(call view_macro_libs,$1)" \
             VIEW_ODB=$(call results,$1)/6_final.odb \
             VIEW_SPEF=$(call results,$1)/6_final.spef \
             VIEW_SDC=constraints/$1.func.sdc \
             DESIGN_NAME=$1 \
             PLATFORM_DIR=$(PLATFORM_DIR) \
             $(call layout_script,flow/common/views_write.tcl,$(call final_views,$1)/$2.log)

$(BUILD)/%/final_views.key: FORCE $(BUILD)/%/final.done
	$(call stamp,$(BUILD)/$*/final.key $(call level_sdc,$*) $(call stage_hooks,$*,views),$(PNR_VERSION))

$(BUILD)/%/final_views.done: $(BUILD)/%/final_views.key
	rm -rf $(call final_views,$*)
	mkdir -p $(call final_views,$*)
	$(call final_view,$*,slow,SS,1)
	$(call final_view,$*,typical,TT,0)
	$(call final_view,$*,fast,FF,0)
	touch $@

# -----------------------------------------------------------------------------
# Hold ECO
# -----------------------------------------------------------------------------
# The stock flow repairs the functional mode only. This stage times the routed
# level in the shift mode, puts delay cells before the pins that the scan
# enable reaches too early, and routes them incrementally on a copy of the
# final database (flow variant eco). The result must meet setup and hold in
# both modes at every corner.
#
# The platform's dont-use list bars the delay cells from repair to ease
# congestion. The few placed here by hand do not crowd the routing. The margin
# (ps) is twice the flow's because the new nets are timed without wire, and
# sign-off reads the fast corner about 1.3 ps worse than the final report.
ECO_HOLD_PORT   ?= scan_en
ECO_HOLD_CELLS  ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
ECO_HOLD_MARGIN ?= 10

eco_results = $(BUILD)/$1/results/asap7/$1/eco
eco_reports = $(BUILD)/$1/eco
eco_inputs  = constraints/$1.shift.sdc $(call level_sdc,$1) flow/common/report_layout.tcl \
              flow/common/write_def.tcl $(call stage_hooks,$1,eco)
eco_orfs    = $(call orfs,$1) FLOW_VARIANT=eco

# $(call eco_report,LEVEL,MODE)
eco_report = $(call eco_orfs,$1) run RUN_SCRIPT=$(CURDIR)/flow/common/report_layout.tcl \
               RUN_LOG_NAME_STEM=eco_report_$2 LAYOUT_STAGE=final \
               LEVEL_SDC=$(CURDIR)/constraints/$1.$2.sdc \
               LEVEL_REPORTS=$(CURDIR)/$(call eco_reports,$1)/$2

# Every setup and hold figure of the two reports must be at least 0 ps.
eco_gate = awk '$$1 ~ /^(setup|hold)_wns_/ { count++; if ($$2 < 0) { print FILENAME ": " $$0; bad = 1 } } \
  END { \
    if (count != 12) { printf "eco gate: %d of 12 slack figures found\n", count; exit 1 } \
    if (!bad) print "eco gate: setup and hold met in both modes"; \
    exit bad }' $(call eco_reports,$1)/func/final_report.rpt $(call eco_reports,$1)/shift/final_report.rpt

$(BUILD)/%/eco.key: FORCE $(BUILD)/%/final.done
	$(call stamp,$(BUILD)/$*/final.key $(call eco_inputs,$*),\
	  $(PNR_VERSION) $(ECO_HOLD_PORT) $(ECO_HOLD_CELLS) $(ECO_HOLD_MARGIN))

$(BUILD)/%/eco.done: $(BUILD)/%/eco.key
	rm -rf $(call eco_results,$*) $(BUILD)/$*/logs/asap7/$*/eco $(BUILD)/$*/reports/asap7/$*/eco \
	       $(BUILD)/$*/objects/asap7/$*/eco $(call eco_reports,$*) $(BUILD)/$*/eco.def
	mkdir -p $(call eco_results,$*) $(call eco_reports,$*)/func $(call eco_reports,$*)/shift
	cp $(call results,$*)/6_final.sdc $(call eco_results,$*)/6_1_fill.sdc
	cp $(call results,$*)/6_final.sdc $(call eco_results,$*)/6_final.sdc
	$(call eco_orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_hold.tcl RUN_LOG_NAME_STEM=7_eco_hold \
	  ECO_SOURCE_DIR=$(CURDIR)/$(call results,$*) ECO_SDC=$(CURDIR)/constraints/$*.shift.sdc \
	  ECO_HOLD_PORT=$(ECO_HOLD_PORT) ECO_HOLD_CELLS='$(ECO_HOLD_CELLS)' ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_REPORT=$(CURDIR)/$(call eco_reports,$*)/eco_hold.rpt
	test -s $(call eco_results,$*)/6_1_fill.odb
	$(call eco_orfs,$*) do-6_report
	$(call eco_orfs,$*) do-gds
	test -s $(call eco_results,$*)/6_final.gds
	$(call eco_report,$*,func)
	$(call eco_report,$*,shift)
	$(call eco_gate,$*)
	$(call write_def,$(call eco_results,$*)/6_final.odb,$(BUILD)/$*/eco.def)
	touch $@

# -----------------------------------------------------------------------------
# Level names
# -----------------------------------------------------------------------------
cts-%:         $(BUILD)/%/cts.done ;
grt-%:         $(BUILD)/%/grt.done ;
route-%:       $(BUILD)/%/route.done ;
final-%:       $(BUILD)/%/final.done ;
final-views-%: $(BUILD)/%/final_views.done ;
eco-%:         $(BUILD)/%/eco.done ;

cts-engine:         cts-warp_engine
grt-engine:         grt-warp_engine
route-engine:       route-warp_engine
final-engine:       final-warp_engine
final-views-engine: final-views-warp_engine
eco-engine:         eco-warp_engine

cts-top:            cts-wallowa
grt-top:            grt-wallowa
route-top:          route-wallowa
final-top:          final-wallowa

.PHONY: cts-engine grt-engine route-engine final-engine final-views-engine eco-engine
.PHONY: cts-top grt-top route-top final-top
