# -----------------------------------------------------------------------------
# views_write.tcl
# Routed block's abstract and one corner's timing view
# -----------------------------------------------------------------------------
# Only the corner of the view is loaded. With several corners in one session
# every view would take the slow corner's clock to output, which hides hold
# misses at the top.
set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set design   $::env(DESIGN_NAME)

foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# A driving cell on the clock port would be counted into every arc of the
# model (about 25 ps on ASAP7), so set_driving_cell is made to do nothing while
# the SDC is read. The parasitics are read again after the SDC's loads.
rename set_driving_cell set_driving_cell_for_views
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_for_views set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Every layer that the block routes is blocked over the whole die, pins and
# supply straps aside.
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
