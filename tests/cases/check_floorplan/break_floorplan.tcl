# -----------------------------------------------------------------------------
# break_floorplan.tcl
# Placed top with one fault for each floorplan check
# -----------------------------------------------------------------------------
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_h [expr {[[$block getDieArea] yMax] / double($dbu)}]

proc pin_x {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------
# A pixel pin on M8, above the top's routing layers
place_pin -pin_name pix1_valid -layer M8 -location [list [pin_x pix1_valid] $die_h] -force_to_die_boundary

# A pixel pin on the south edge
place_pin -pin_name pix2_ready -layer M5 -location [list [pin_x pix2_ready] 0] -force_to_die_boundary

# An upper SRAM flipped, so that its read pins face the engines
set sram [$block findInst {u_group1.g_bank\[9\].u_bank.u_sram.u_macro}]
set box  [$sram getBBox]
set x0   [$box xMin]
set y0   [$box yMin]
$sram setPlacementStatus PLACED
$sram setOrient MX
lassign [$sram getLocation] x y
$sram setLocation [expr {$x + $x0 - [[$sram getBBox] xMin]}] [expr {$y + $y0 - [[$sram getBBox] yMin]}]

# The east engine moved 3 um east, which widens its channel to about 15 um
set engine [$block findInst u_engine3]
$engine setPlacementStatus PLACED
lassign [$engine getLocation] x y
$engine setLocation [expr {$x + 3 * $dbu}] $y

# A cell inside the halo of an SRAM
set macro [$block findInst {u_group0.g_bank\[1\].u_bank.u_sram.u_macro}]
set cell  [$block findInst {u_group0.g_bank\[1\].u_bank.chip_enable$_DFF_P_}]
$cell setLocation [expr {[[$macro getBBox] xMin] - $dbu}] [expr {[[$macro getBBox] yMin] + 10 * $dbu}]

# A scan flop replaced by a plain flop, which also breaks its chain
set flop [$block findInst {u_group2.g_bank\[4\].u_bank.write_enable$_DFF_P_}]
set connections {}
foreach pin {CLK D QN} {
  lappend connections $pin [[$flop findITerm $pin] getNet]
}
set location [$flop getLocation]
odb::dbInst_destroy $flop
set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] {u_group2.g_bank\[4\].u_bank.write_enable$_DFF_P_}]
foreach {pin net} $connections {
  [$plain findITerm $pin] connect $net
}
$plain setLocation {*}$location
$plain setPlacementStatus PLACED

write_def $::env(BAD_DEF_FILE)
