# -----------------------------------------------------------------------------
# engine_views.tcl
# Engine abstract and timing view of one corner
# -----------------------------------------------------------------------------
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ENGINE_ODB)

# A driving cell on the clock port would be counted into every arc of the
# model (about 25 ps), so the engine's SDC is read with that command disabled.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc $::env(ENGINE_SDC)
rename set_driving_cell {}
rename set_driving_cell_unused set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name warp_engine_$corner -cell_name warp_engine \
  $view_dir/warp_engine_$corner.lib

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Before routing only the rails, straps and pins occupy metal. The engine
# routes every layer up to MAX_ROUTING_LAYER, so those layers are blocked over
# the whole die before the abstract is written.
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF)} {
  set die  [$block getDieArea]
  set tech [[ord::get_db] getTech]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    if {[$layer getName] eq $::env(ENGINE_MAX_LAYER)} break
  }
  write_abstract_lef -bloat_occupied_layers $view_dir/warp_engine.lef
}
