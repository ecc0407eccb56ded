# -----------------------------------------------------------------------------
# pins.tcl
# Engine pin placement by interface
# -----------------------------------------------------------------------------
# Spreads ports evenly between two x positions on one edge, on M5 tracks.
proc place_edge {ports edge x_start x_end} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set y     [expr {$edge eq "south" ? 0.0 : [[$block getDieArea] yMax] / double($dbu)}]
  set step  [expr {($x_end - $x_start) / double([llength $ports])}]
  set index 0
  foreach port $ports {
    set x [expr {$x_start + ($index + 0.5) * $step}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $port -layer M5 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# A valid or ready bit goes in the middle of its bus, since it reaches the
# logic of every bit.
proc in_middle {bits middle} {
  set half [expr {[llength $bits] / 2}]
  return [concat [lrange $bits 0 [expr {$half - 1}]] $middle [lrange $bits $half end]]
}

set die_w  [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set center [expr {$die_w / 2}]

# -----------------------------------------------------------------------------
# South edge
# -----------------------------------------------------------------------------
# Mesh at the west end under the configuration decoder, the lanes on either
# side of the middle, and clock, reset, requests and credits in between.
place_edge [in_middle [bus_bits mesh_data 64] {mesh_valid mesh_ready}] south 1.0 15.0
place_edge [in_middle [bus_bits ret0_data 288] ret0_valid] south 16.0 [expr {$center - 8.0}]
place_edge [concat rst_n [bus_bits req_credit 4]] south [expr {$center - 7.5}] [expr {$center - 0.5}]
place_edge clk south [expr {$center - 0.5}] [expr {$center + 0.5}]
place_edge [concat req_valid [bus_bits req_group 2] req_view_slot [bus_bits req_x 9] [bus_bits req_y 5]] south \
  [expr {$center + 0.5}] [expr {$center + 7.5}]
place_edge [in_middle [bus_bits ret1_data 288] ret1_valid] south [expr {$center + 8.0}] [expr {2 * $center - 16.0}]

# -----------------------------------------------------------------------------
# North edge
# -----------------------------------------------------------------------------
# Pixel port in the middle. Each scan chain enters and leaves at the middle of
# its eighth of the width, where the stitch by location begins and ends.
place_edge [in_middle [bus_bits pix_data 30] {pix_ready pix_valid pix_sof pix_eol}] north \
  [expr {$center - 7.0}] [expr {$center + 7.0}]
place_edge scan_en north [expr {$center - 9.0}] [expr {$center - 8.0}]

set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set middle [expr {($chain + 0.5) * $die_w / $chains}]
  place_edge "scan_in\[$chain\]"  north [expr {$middle - 1.0}] $middle
  place_edge "scan_out\[$chain\]" north $middle [expr {$middle + 1.0}]
}
