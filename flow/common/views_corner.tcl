# -----------------------------------------------------------------------------
# views_corner.tcl
# One corner's timing view of a level
# -----------------------------------------------------------------------------
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set stem   $::env(VIEW_DIR)/$design

foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

read_spef ${stem}_$corner.spef

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# A driving cell on the clock port would be counted into every arc of the
# model (about 25 ps on ASAP7), so set_driving_cell does nothing while the SDC
# is read. The parasitics are read again after the SDC's loads.
rename set_driving_cell set_driving_cell_for_views
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename set_driving_cell_for_views set_driving_cell
set_propagated_clock [all_clocks]
read_spef ${stem}_$corner.spef

# -----------------------------------------------------------------------------
# Timing view
# -----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design ${stem}_$corner.lib

# -----------------------------------------------------------------------------
# Abstract and netlist
# -----------------------------------------------------------------------------
# Cells without a signal pin (taps, fillers, decaps) are left out of the
# netlist, as in the flow's own.
if {$::env(VIEW_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $stem.lef

  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
          set signal 1
          break
        }
      }
      if {!$signal} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $stem.v
}
