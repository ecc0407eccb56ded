# -----------------------------------------------------------------------------
# views.mk
# Engine views that the top level reads
# -----------------------------------------------------------------------------
# Included by the Makefile. The top reads the engine only through the views
# published in $(engine_views), which `make views-engine` alone writes. No top
# target depends on an engine stage, so building the top never reruns the
# engine's synthesis, floorplan or placement, and the engine can be rebuilt
# beside a top run without changing what the top reads.
# The views come from the engine's routed and repaired database (eco), with
# its extracted parasitics, or from its placement (place) for an early start
# of the top, whose clock tree must not be balanced to them.
ENGINE_VIEW_SOURCE ?= eco

engine_views      = $(BUILD)/warp_engine/views
engine_view_files = $(engine_views)/warp_engine.lef \
                    $(foreach corner,slow fast typical,$(engine_views)/warp_engine_$(corner).lib)
engine_max_layer  = $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/warp_engine/config.mk)

ifeq ($(ENGINE_VIEW_SOURCE),eco)
engine_view_odb    = $(BUILD)/warp_engine/results/asap7/warp_engine/eco/6_final.odb
engine_view_spef   = $(BUILD)/warp_engine/results/asap7/warp_engine/eco/6_final.spef
engine_view_gds    = $(BUILD)/warp_engine/results/asap7/warp_engine/eco/6_final.gds
engine_view_script = flow/common/views_write.tcl
else ifeq ($(ENGINE_VIEW_SOURCE),place)
engine_view_odb    = $(call results,warp_engine)/3_place.odb
engine_view_spef   =
engine_view_script = flow/wallowa/engine_views.tcl
else
$(error ENGINE_VIEW_SOURCE is eco or place, not $(ENGINE_VIEW_SOURCE))
endif

# -----------------------------------------------------------------------------
# Publishing
# -----------------------------------------------------------------------------
# One library of each kind and Vt, as the platform lists them for a corner
corner_cell_libs = $(foreach vt,$(VT_ORDER),$(filter-out %_FAKE.lib %_250407.lib.gz,\
                     $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$1_nldm_*))))

# $(call engine_view,FOLDER,CORNER,PROCESS,LEF) writes one corner's Liberty
# view, and the abstract too where LEF is 1. Each corner has a session of its
# own, because with several corners loaded every view gets the slow corner's
# clock to output, which hides hold misses at the top.
engine_view = VIEW_CORNER=$2 VIEW_LEF=$4 VIEW_DIR=$1 \
              VIEW_LIB_FILES="$(call corner_cell_libs,$3) $(LIB_DIR)/fakeram_256x64.lib" \
              ENGINE_ODB=$(engine_view_odb) VIEW_ODB=$(engine_view_odb) \
              VIEW_SPEF=$(engine_view_spef) \
              ENGINE_SDC=constraints/warp_engine.func.sdc VIEW_SDC=constraints/warp_engine.func.sdc \
              ENGINE_MAX_LAYER=$(engine_max_layer) \
              DESIGN_NAME=warp_engine \
              PLATFORM_DIR=$(PLATFORM_DIR) \
              $(call layout_script,$(engine_view_script),$1/$2.log)

# The views are written into a fresh folder that replaces the published one
# only once all of them exist, so a failed or interrupted run leaves the old
# views in place. The database is read as it stands: the target builds no
# engine stage.
views-engine:
	@test -s $(engine_view_odb) || \
	  { echo "views-engine: no $(engine_view_odb), build the engine first"; exit 1; }
	rm -rf $(engine_views).new
	mkdir -p $(engine_views).new
	$(call engine_view,$(engine_views).new,slow,SS,1)
	$(call engine_view,$(engine_views).new,fast,FF,0)
	$(call engine_view,$(engine_views).new,typical,TT,0)
	$(if $(engine_view_gds),cp $(engine_view_gds) $(engine_views).new/warp_engine.gds)
	{ sha256sum $(engine_view_odb) $(engine_view_spef) $(engine_view_gds) constraints/warp_engine.func.sdc $(engine_view_script) && \
	  echo '$(PNR_VERSION) $(ENGINE_VIEW_SOURCE)'; } > $(engine_views).new/source.txt
	rm -rf $(engine_views)
	mv $(engine_views).new $(engine_views)

.PHONY: views-engine

# -----------------------------------------------------------------------------
# Top level
# -----------------------------------------------------------------------------
# The views are inputs of the top's floorplan key, so new views rerun the top
# from its floorplan. A missing view stops the top with a message instead.
$(engine_view_files):
	@echo "$@ is missing: run 'make views-engine' to publish the engine's views"
	@exit 1

$(BUILD)/wallowa/floorplan.key: $(engine_view_files)

floorplan_inputs += $(if $(filter wallowa,$1),$(engine_view_files))
place_inputs     += $(if $(filter wallowa,$1),tools/bus_layers.tcl)
wallowa_LAYOUT_LEFS = $(engine_views)/warp_engine.lef

# The top's GDS takes in the engine's own, which the routed engine publishes
# beside its views.
final_inputs_wallowa = $(engine_views)/warp_engine.gds
final_gds_wallowa    = ADDITIONAL_GDS=$(CURDIR)/$(engine_views)/warp_engine.gds
