# -----------------------------------------------------------------------------
# macros.tcl
# Mesh store SRAM in the north-west corner
# -----------------------------------------------------------------------------
# The SRAM is flush with the west and north core edges, so that no short row
# forms beside it. It is mirrored, so that its pins, all on one side, face the
# configuration decoder to the east and the mesh pins to the south.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_h [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue

  set height [expr {[$master getHeight] / double($dbu)}]
  set core_x [expr {[$core xMin] / double($dbu)}]
  set core_y [expr {[$core yMin] / double($dbu)}]
  set core_h [expr {[$core dy] / double($dbu)}]
  set y      [expr {$core_y + floor(($core_h - $height) / $row_h) * $row_h}]

  place_macro -macro_name [$inst getName] -location [list $core_x $y] -orientation MY
  $inst setPlacementStatus FIRM
  puts [format "Macro %s (%s) at %.3f %.3f MY" [$inst getName] [$master getName] $core_x $y]
}
