# -----------------------------------------------------------------------------
# pdn_pins.tcl
# Engine supply pins as pads under the top's straps
# -----------------------------------------------------------------------------
# The top's drop analysis draws an engine's current at the centre of each of
# its supply pin shapes. Whole M6 straps as pins would put that current at the
# middle of every strap, 114 um from the strap ends. So each pin is a pad on
# an M6 strap, one under each M7 strap of the top, and the engine's own
# analysis is fed at the same pads.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m6    [[ord::get_db_tech] findLayer M6]
set die   [$block getDieArea]

set pad_pitch  [expr {round($::env(SUPPLY_PAD_PITCH) * $dbu)}]
set pad_length [expr {round($::env(SUPPLY_PAD_LENGTH) * $dbu)}]
set centre     [expr {([$die xMin] + [$die xMax]) / 2}]

# VSS pads stand half a pitch east of the VDD pads.
foreach {name shift} [list VDD 0 VSS [expr {$pad_pitch / 2}]] {
  set net   [$block findNet $name]
  set bterm [lindex [$net getBTerms] 0]
  set straps {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m6} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  if {[llength $straps] == 0} {
    error "pdn_pins: $name has no M6 strap pins"
  }

  set pin  [odb::dbBPin_create $bterm]
  set pads 0
  foreach strap $straps {
    lassign $strap left low right high
    set first [expr {$centre + $shift - (($centre + $shift - $left - $pad_length / 2) / $pad_pitch) * $pad_pitch}]
    for {set x $first} {$x + $pad_length / 2 <= $right} {incr x $pad_pitch} {
      odb::dbBox_create $pin $m6 [expr {$x - $pad_length / 2}] $low [expr {$x + $pad_length / 2}] $high
      incr pads
    }
  }
  $pin setPlacementStatus FIRM
  puts [format "pdn_pins: %s has %d pads on %d straps, every %.3f um" $name $pads \
          [llength $straps] [expr {$pad_pitch / double($dbu)}]]
}
