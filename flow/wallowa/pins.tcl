# -----------------------------------------------------------------------------
# pins.tcl
# Top level pin placement by interface
# -----------------------------------------------------------------------------
source $::env(DESIGN_DIR)/geometry.tcl

set block  [ord::get_db_block]
set dbu    $layout::dbu
set die_w  $layout::die_w
set die_h  $layout::die_h
set center [expr {$die_w / 2.0}]

proc on_track {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}

proc pin_at {port x y} {
  place_pin -pin_name $port -layer M5 -location [list [on_track $x] $y] -force_to_die_boundary
}

# Spreads ports evenly over an x range of one edge.
proc place_edge {ports y x_start x_end} {
  set step [expr {($x_end - $x_start) / double([llength $ports])}]
  set index 0
  foreach port $ports {
    pin_at $port [expr {$x_start + ($index + 0.5) * $step}] $y
    incr index
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# -----------------------------------------------------------------------------
# North edge
# -----------------------------------------------------------------------------
# Pixel ports and the engine scan chains run straight from a top port to an
# engine pin on the engine's north edge. Each port is placed on the track of
# its engine pin, so the connection is a short vertical wire.
set engine_pins 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set iterm [lindex [$net getITerms] 0]
  set inst  [$iterm getInst]
  if {![regexp {^u_engine(\d)$} [$inst getName] -> engine]} continue

  set box [[lindex [[$iterm getMTerm] getMPins] 0] getBBox]
  lassign [layout::engine_place $engine] engine_x engine_y
  if {[$box yMin] < [$layout::engine_master getHeight] / 2} {
    error "pins: [$bterm getName] meets [$inst getName]/[[$iterm getMTerm] getName] on the engine's south edge"
  }
  set x [expr {$engine_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  pin_at [$bterm getName] $x $die_h
  incr engine_pins
}

# -----------------------------------------------------------------------------
# South edge
# -----------------------------------------------------------------------------
# Clock, reset and scan enable at the centre, flanked by the fill port. Each
# mesh port enters below the west end of its engine, under the engine's own
# mesh pins and above the gap between two store groups.
place_edge {rst_n clk scan_en} 0 [expr {$center - 0.72}] [expr {$center + 0.72}]

set fill_west [concat fill_valid fill_ready fill_parity_error [bus fill_addr 13] \
                 [lrange [bus fill_data 576] 0 287]]
set fill_east [lrange [bus fill_data 576] 288 end]
set fill_span [expr {0.144 * [llength $fill_west]}]
place_edge $fill_west 0 [expr {$center - 1.0 - $fill_span}] [expr {$center - 1.0}]
place_edge $fill_east 0 [expr {$center + 1.0}] [expr {$center + 1.0 + $fill_span}]
set reserved [list [list [expr {$center - 2.0 - $fill_span}] [expr {$center + 2.0 + $fill_span}]]]

for {set engine 0} {$engine < 4} {incr engine} {
  set ports  [concat mesh${engine}_valid mesh${engine}_ready [bus mesh${engine}_data 64]]
  set middle [expr {[lindex [layout::engine_place $engine] 0] + 8.0}]
  set half   [expr {0.096 * [llength $ports]}]
  place_edge $ports 0 [expr {$middle - $half}] [expr {$middle + $half}]
  lappend reserved [list [expr {$middle - $half - 1.0}] [expr {$middle + $half + 1.0}]]
}

# The top's chains are cut by x into stripes of equal flop count, so each
# pair of chain pins sits near the middle of its stripe, moved aside where
# the fill or a mesh port is in the way.
set chains $::env(SCAN_CHAINS)
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [expr {($chain + 0.5) * $die_w / $chains}]
  set free 0
  while {!$free} {
    set free 1
    foreach range $reserved {
      lassign $range low high
      if {$x + 0.5 > $low && $x - 0.5 < $high} {
        set x [expr {$high + 0.5}]
        set free 0
      }
    }
  }
  pin_at "scan_in\[$chain\]" $x 0
  pin_at "scan_out\[$chain\]" [expr {$x + 0.48}] 0
}

# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
set open {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend open [$bterm getName]
  }
}
if {[llength $open]} {
  error "pins: [llength $open] ports have no side, such as [lindex $open 0]"
}
puts "pins: $engine_pins ports above engine pins"
