# -----------------------------------------------------------------------------
# break_layout.tcl
# Routed engine with wire, macro and supply faults
# -----------------------------------------------------------------------------
read_db $::env(SOURCE_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Unrouted net
# -----------------------------------------------------------------------------
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  if {[$net getITermCount] < 2 || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  puts "break_layout: wire of [$net getName] removed"
  break
}

# The first scan flop moves ten sites east, away from the ends of its wires.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match SDF* [$master getName]]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 10 * [[$master getSite] getWidth]}] $y
  puts "break_layout: [$inst getName] moved under its wires"
  break
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The SRAM moves up by half an M4 pitch, so that its pins fall between tracks.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram $inst
    break
  }
}
lassign [$sram getLocation] x y
set status [$sram getPlacementStatus]
$sram setPlacementStatus PLACED
$sram setLocation $x [expr {$y + round(0.024 * $dbu)}]
$sram setPlacementStatus $status
puts "break_layout: [$sram getName] moved up 0.024 um"

# A second SRAM, left placed and unpowered, lies over half of the first and
# reaches past the core's north edge.
set master [$sram getMaster]
set extra  [odb::dbInst_create $block $master gate_case_sram]
$extra setLocation [expr {$x + [$master getWidth] / 2}] [expr {$y + round(2.0 * $dbu)}]
$extra setPlacementStatus PLACED
puts "break_layout: gate_case_sram placed over [$sram getName]"

# -----------------------------------------------------------------------------
# Supply
# -----------------------------------------------------------------------------
# A tap cell in the die margin is on both supply nets but out of the grid's
# reach.
set tap [odb::dbInst_create $block [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] gate_case_tap]
$tap setLocation [expr {round(0.2 * $dbu)}] [expr {round(0.2 * $dbu)}]
$tap setPlacementStatus PLACED
foreach pin {VDD VSS} {
  [$tap findITerm $pin] connect [$block findNet $pin]
}
puts "break_layout: gate_case_tap placed outside the core"

write_db $::env(BROKEN_ODB)
