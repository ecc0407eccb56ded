# -----------------------------------------------------------------------------
# macros.tcl
# View store SRAMs and engines placed by group
# -----------------------------------------------------------------------------
source $::env(DESIGN_DIR)/geometry.tcl

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
set srams 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne "fakeram7_2048x39"} continue
  if {![regexp {^u_group(\d+)\.g_bank\\?\[(\d+)\\?\]\.} [$inst getName] -> group bank]} {
    error "macros: cannot tell the group and bank of [$inst getName]"
  }
  lassign [layout::bank_place $group $bank] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr srams
}

# -----------------------------------------------------------------------------
# Engines
# -----------------------------------------------------------------------------
set engines 0
foreach inst [$block getInsts] {
  if {![regexp {^u_engine(\d)$} [$inst getName] -> engine]} continue
  lassign [layout::engine_place $engine] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr engines
}

if {$srams != 64 || $engines != 4} {
  error "macros: placed $srams SRAMs and $engines engines, expected 64 and 4"
}

# -----------------------------------------------------------------------------
# Engine row
# -----------------------------------------------------------------------------
# The gaps between the engines and beside them at the die edges carry no bus.
# Their rows are removed, so that no cell or tap lands in a strip a few
# microns wide.
set dbu    $layout::dbu
set bottom [expr {round(($layout::engine_y - $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
set top    [expr {round(($layout::engine_y + $layout::engine_h + $::env(MACRO_ROWS_HALO_Y)) * $dbu)}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $bottom && [$box yMin] < $top} {
    odb::dbRow_destroy $row
    incr removed
  }
}

puts [format "macros: %d SRAMs in %.3f um pin channels, %d engines %.3f um apart, %d rows removed" \
        $srams [expr {$layout::pin_chan + $layout::sram_slot - $layout::sram_w}] \
        $engines $layout::channel $removed]
