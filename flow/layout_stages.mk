# -----------------------------------------------------------------------------
# layout_stages.mk
# Clock tree, routing, final and ECO stages
# -----------------------------------------------------------------------------
# Included by the Makefile after the placement rules. A stage's hooks are the
# files of flow/common and flow/LEVEL whose names begin with the stage.
layout_stages = cts route final views eco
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
# files. A level whose global route is a listed miss takes its overflow and
# setup gates from its rows route_LEVEL in signoff/gates (GATES_FILE) instead,
# each the recorded figure and a small margin, and signoff/pending must then
# say why. The gate exits 1 for a figure beyond its gate and 2 where a figure
# or gate cannot be read.
ROUTE_SETUP_FLOOR  ?= -15
ROUTE_OVERFLOW_MAX ?= 0
GATES_FILE         ?= signoff/gates

# $(call route_gate_check,LEVEL,GRT_LOG,GRT_REPORT,GATES)
route_gate_check = awk -v level=$1 -v floor=$(ROUTE_SETUP_FLOOR) -v most=$(ROUTE_OVERFLOW_MAX) \
                       -f scripts/route_gate.awk $4 $2 $3

route_gate = $(call route_gate_check,$1,$(grt_log),$(BUILD)/$1/grt_report.rpt,$(GATES_FILE))

# The case's congestion table is 106 tracks over. Its level over is gated at
# 100 tracks and 5% and must miss, its level within at 102 tracks and 5% must
# pass, and a log without the table must fail as a gate that could not run.
route_case = tests/cases/route_gate

test-route-gate:
	$(call route_gate_check,within,$(route_case)/congestion.log,$(route_case)/grt_report.rpt,$(route_case)/gates)
	$(call expect_exit,1,$(call route_gate_check,over,$(route_case)/congestion.log,\
	  $(route_case)/grt_report.rpt,$(route_case)/gates))
	$(call expect_exit,2,$(call route_gate_check,within,$(route_case)/grt_report.rpt,\
	  $(route_case)/grt_report.rpt,$(route_case)/gates))

# The key holds the default limits but not the rows of signoff/gates, so that
# tightening a gate does not route the level again. CI builds from scratch and
# so judges every route, and route-gate-LEVEL judges a built one again without
# building anything.
$(BUILD)/%/route.key: FORCE $(BUILD)/%/grt.done
	$(call stamp,$(BUILD)/$*/grt.key,$(PNR_VERSION) $(ROUTE_SETUP_FLOOR) $(ROUTE_OVERFLOW_MAX))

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
# Libraries of a corner
# -----------------------------------------------------------------------------
# One library of each kind and Vt as the platform lists them for a corner, and
# the kit memories of a level. The hand-off views are written in views.mk.
view_cell_libs  = $(foreach vt,$(VT_ORDER),$(filter-out %_FAKE.lib %_250407.lib.gz,\
                    $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$1_nldm_*))))
view_macro_libs = $(foreach macro,$($1_MACROS),$(LIB_DIR)/$(macro).lib)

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
# Timing ECO of the top
# -----------------------------------------------------------------------------
# The top's ECO works in the functional mode on a copy of the final database
# (flow variant eco). It first extracts the final DEF again in OpenROAD with
# the platform's via resistances, which gives sign-off's slacks, because the
# router's own extraction put some SRAM clocks 25 ps earlier at FF than
# sign-off does. On those parasitics it brings the input port registers to
# the mean clock arrival, moves the far register of each hop over
# TOP_ECO_HOP_LIMIT um toward its source, takes out hold buffers that output
# port paths and input port paths missing setup no longer need, and those that
# only input ports feed on the paths to input port endpoints near their setup
# limit (TOP_ECO_PORT_WINDOW), splits lane
# nets whose slew is over TOP_ECO_SLEW_LIMIT ps with one more lane driver,
# sizes the cells of the paths under TOP_ECO_SETUP_MARGIN ps of setup at the
# slow corner (flow/wallowa/eco_setup.tcl), and puts delay cells before the
# endpoints under the hold margin. The engines' input pins keep
# TOP_ECO_BLOCK_HOLD_MARGIN, since flat timing of both levels read
# pix1_ready into engine 1 2.9 ps under 0 where the top's sign-off met it.
# Its gate asks for functional hold at every corner only, because the
# top's setup misses stand in signoff/pending. While hold at the fast corner
# is a listed miss too, the gate holds it to its row of signoff/gates.
# The top's delay cells form a finer ladder than the engine's, ordered by
# their delay at the fast corner (11.5 to 43.9 ps at a load of 1.5 fF), so that
# the first that lifts a port path's hold overshoots it least. A cell is left
# out where another gives at least its delay at the fast corner for less at
# the slow one. A port path must fit hold at the fast corner and setup at the
# slow one inside the same window. At the slow corner the SLVT cells take 1.70
# to 1.83 times as long as at the fast one, the LVT cells 1.80 to 1.92 and the
# RVT cells 1.90 to 2.04.
TOP_ECO_CELLS       ?= BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_R \
                       HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_SL \
                       HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R
TOP_ECO_HOLD_MARGIN ?= 5
TOP_ECO_BLOCK_HOLD_MARGIN ?= 10
# Delay cells that give up setup stop at this hold (ps). The ECO times their
# nets without wire, and sign-off read the fast corner up to 2.5 ps worse
# than the final report of the same database (runs T19 and K8).
TOP_ECO_HOLD_FLOOR  ?= 2
# Input port endpoints under this setup slack (ps) at the slow corner lose the
# hold buffers that only input ports feed, and the path of each startpoint to
# them is padded again on its own, at pins that no other startpoint feeds. The
# fill port's parity bits gather twelve ports each, and cells inside their XOR
# trees or at their D pins delayed every port for the hold of one
# (runs/top_closure_4.rst).
TOP_ECO_PORT_WINDOW ?= 60
TOP_ECO_PORT_SPREAD ?= 5
TOP_ECO_PORT_LATE   ?= 20
TOP_ECO_SETUP_MARGIN ?= 5
TOP_ECO_SETUP_PASSES ?= 3
TOP_ECO_SLEW_LIMIT   ?= 300
# Hops of the bus table over the limit on the routed top of release 1.0: the
# credit hops from a group's grant register, which stands in the hub, to the
# far engine's credit station, and lane hop engine 0 L1 from group 3. Pairs of
# sink and source registers, with the limit in um.
TOP_ECO_HOPS         ?= u_request.engine_req_credit u_group*.u_arbiter.grant_engine \
                        u_return*_lane*.ret_data u_group*.u_crossbar.launch_data
TOP_ECO_HOP_LIMIT    ?= 492

top_eco_inputs = $(call level_sdc,wallowa) flow/common/report_layout.tcl flow/common/write_def.tcl \
                 $(call stage_hooks,wallowa,eco) $(final_inputs_wallowa)
top_eco_spef   = $(call eco_reports,wallowa)/extracted.spef
top_eco_lefs   = $(call synthesis_lefs,wallowa) $(wallowa_LAYOUT_LEFS)
top_eco_libs   = TYPICAL_LIB_FILES="$(call view_cell_libs,TT) $(call view_macro_libs,wallowa) \
                   $(engine_views)/warp_engine_typical.lib"

# Every hold figure of the functional report must be at least 0 ps, or at
# least the floor of its row in signoff/gates.
top_eco_gate = awk 'FILENAME == ARGV[1] { if ($$1 == "slack_wallowa" && $$2 ~ /^hold_wns_/) { \
      margin = $$5; if (margin ~ /%$$/) { sub(/%$$/, "", margin); margin = -$$4 * margin / 100 } \
      floor[$$2] = $$4 - margin } next } \
  $$1 ~ /^hold_wns_/ { count++; least = ($$1 in floor) ? floor[$$1] : 0; \
    if ($$2 < least) { printf "%s: %s below %.1f\n", FILENAME, $$0, least; bad = 1 } } \
  END { \
    if (count < 2) { printf "eco gate: %d hold figures found\n", count; exit 2 } \
    if (!bad) print "eco gate: functional hold met at every corner, or within its gate"; \
    exit bad }' $1 $2

# The case's fast hold of -4.9 ps passes within a floor of -6.0 ps, misses
# against -3.0 ps and against no row, and a report without hold figures
# cannot be judged.
eco_gate_case = tests/cases/eco_gate

test-eco-gate:
	$(call top_eco_gate,$(eco_gate_case)/gates_within,$(eco_gate_case)/final_report.rpt)
	$(call expect_exit,1,$(call top_eco_gate,$(eco_gate_case)/gates_over,$(eco_gate_case)/final_report.rpt))
	$(call expect_exit,1,$(call top_eco_gate,/dev/null,$(eco_gate_case)/final_report.rpt))
	$(call expect_exit,2,$(call top_eco_gate,$(eco_gate_case)/gates_within,$(eco_gate_case)/short_report.rpt))

$(BUILD)/wallowa/eco.key: FORCE $(BUILD)/wallowa/final.done
	$(call stamp,$(BUILD)/wallowa/final.key $(top_eco_inputs),\
	  $(PNR_VERSION) $(TOP_ECO_CELLS) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_PORT_SPREAD) \
	  $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_SETUP_PASSES) $(TOP_ECO_SLEW_LIMIT) $(TOP_ECO_PORT_LATE) \
	  $(TOP_ECO_HOPS) $(TOP_ECO_HOP_LIMIT) $(TOP_ECO_BLOCK_HOLD_MARGIN) $(TOP_ECO_HOLD_FLOOR) \
	  $(TOP_ECO_PORT_WINDOW))

$(BUILD)/wallowa/eco.done: $(BUILD)/wallowa/eco.key
	rm -rf $(call eco_results,wallowa) $(BUILD)/wallowa/logs/asap7/wallowa/eco \
	       $(BUILD)/wallowa/reports/asap7/wallowa/eco $(BUILD)/wallowa/objects/asap7/wallowa/eco \
	       $(call eco_reports,wallowa) $(BUILD)/wallowa/eco.def
	mkdir -p $(call eco_results,wallowa) $(call eco_reports,wallowa)/func
	cp $(call results,wallowa)/6_final.sdc $(call eco_results,wallowa)/6_1_fill.sdc
	cp $(call results,wallowa)/6_final.sdc $(call eco_results,wallowa)/6_final.sdc
	LEF_FILES="$(top_eco_lefs)" DEF_FILE=$(BUILD)/wallowa/final.def SPEF_FILE=$(top_eco_spef) \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -no_init -threads $(NUM_CORES) -exit flow/wallowa/eco_extract.tcl \
	  > $(call eco_reports,wallowa)/extract.log 2>&1
	test -s $(top_eco_spef)
	$(call eco_orfs,wallowa) run RUN_SCRIPT=$(CURDIR)/flow/wallowa/eco_timing.tcl RUN_LOG_NAME_STEM=7_eco_timing \
	  ECO_SOURCE_DIR=$(CURDIR)/$(call results,wallowa) ECO_SPEF=$(CURDIR)/$(top_eco_spef) \
	  ECO_SDC=$(CURDIR)/constraints/wallowa.func.sdc $(top_eco_libs) \
	  ECO_HOLD_CELLS='$(TOP_ECO_CELLS)' ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  ECO_BLOCK_HOLD_MARGIN=$(TOP_ECO_BLOCK_HOLD_MARGIN) ECO_HOLD_FLOOR=$(TOP_ECO_HOLD_FLOOR) \
	  ECO_PORT_WINDOW=$(TOP_ECO_PORT_WINDOW) ECO_PORT_SPREAD=$(TOP_ECO_PORT_SPREAD) \
	  ECO_PORT_LATE=$(TOP_ECO_PORT_LATE) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	  ECO_SETUP_PASSES=$(TOP_ECO_SETUP_PASSES) ECO_SLEW_LIMIT=$(TOP_ECO_SLEW_LIMIT) \
	  ECO_HOPS='$(TOP_ECO_HOPS)' ECO_HOP_LIMIT=$(TOP_ECO_HOP_LIMIT) ECO_REPORT=$(CURDIR)/$(call eco_reports,wallowa)/eco_timing.rpt
	test -s $(call eco_results,wallowa)/6_1_fill.odb
	$(call eco_orfs,wallowa) do-6_report
	$(call eco_orfs,wallowa) do-gds $(final_gds_wallowa)
	test -s $(call eco_results,wallowa)/6_final.gds
	$(call eco_report,wallowa,func)
	$(call top_eco_gate,$(GATES_FILE),$(call eco_reports,wallowa)/func/final_report.rpt)
	$(call write_def,$(call eco_results,wallowa)/6_final.odb,$(BUILD)/wallowa/eco.def)
	touch $@

# -----------------------------------------------------------------------------
# Level names
# -----------------------------------------------------------------------------
cts-%:         $(BUILD)/%/cts.done ;
grt-%:         $(BUILD)/%/grt.done ;
route-gate-%:  ; @$(call route_gate,$*)
route-%:       $(BUILD)/%/route.done ;
final-%:       $(BUILD)/%/final.done ;
eco-%:         $(BUILD)/%/eco.done ;

cts-engine:         cts-warp_engine
grt-engine:         grt-warp_engine
route-gate-engine:  route-gate-warp_engine
route-engine:       route-warp_engine
final-engine:       final-warp_engine
eco-engine:         eco-warp_engine

cts-top:            cts-wallowa
grt-top:            grt-wallowa
route-gate-top:     route-gate-wallowa
route-top:          route-wallowa
final-top:          final-wallowa
eco-top:            eco-wallowa

.PHONY: cts-engine grt-engine route-gate-engine route-engine final-engine eco-engine
.PHONY: cts-top grt-top route-gate-top route-top final-top eco-top test-route-gate test-eco-gate
