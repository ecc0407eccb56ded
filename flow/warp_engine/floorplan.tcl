# -----------------------------------------------------------------------------
# floorplan.tcl
# Engine die sized from the netlist
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Area after the scan swap
# -----------------------------------------------------------------------------
# Each flop counts with its scan twin, which the floorplan swaps in next.
set cell_area    0.0
set macro_area   0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  regsub {^DFF([HL])QNx([0-9])} [$master getName] {SDF\1x\2} twin_name
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area   [expr {$macro_area + $area}]
    set macro_height [expr {max($macro_height, [$master getHeight] / double($dbu))}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# -----------------------------------------------------------------------------
# Die and core
# -----------------------------------------------------------------------------
# Taps stand about every 25 um of a row, with one at each end. The core is
# never lower than the SRAM.
set margin      $::env(ENGINE_CORE_MARGIN)
set utilization [expr {$::env(ENGINE_UTILIZATION) / 100.0}]
set die_w       $::env(ENGINE_WIDTH)
set core_w      [expr {$die_w - 2 * $margin}]
set tap_master  [$db findMaster $::env(TAP_CELL_NAME)]
set row_h       [expr {[$tap_master getHeight] / double($dbu)}]
set tap_area    [expr {[$tap_master getWidth] * $row_h / $dbu}]
set row_taps    [expr {ceil($core_w / 25.0) + 2}]

set core_h [expr {($cell_area + $macro_area) / ($utilization * $core_w - $row_taps * $tap_area / $row_h)}]
set core_h [expr {max($core_h, $macro_height + 2 * $row_h)}]
set core_h [expr {ceil($core_h / (2 * $row_h)) * 2 * $row_h}]
set die_h  [expr {$core_h + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]]

puts [format "Engine die %.3f x %.3f um, core %.3f x %.3f um" $die_w $die_h $core_w $core_h]
puts [format "Cells %.1f um2 with scan, macro %.1f um2, utilization %.1f%%" \
        $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
