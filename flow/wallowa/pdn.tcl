# -----------------------------------------------------------------------------
# pdn.tcl
# Top level power grid from M1 to M9
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

proc pitch_offset {position origin pitch} {
  set offset [expr {fmod($position - $origin, $pitch)}]
  return [format %.3f [expr {$offset < 0 ? $offset + $pitch : $offset}]]
}

# -----------------------------------------------------------------------------
# Engine pads
# -----------------------------------------------------------------------------
# The engine's supply pins are pads on its M6 straps. The columns of VDD pads
# and the rows of pad pairs are read from its abstract.
set engine      [$block findInst u_engine0]
set engine_box  [$engine getBBox]
set engine_y    [expr {[$engine_box yMin] / double($dbu)}]
set engine_top  [expr {[$engine_box yMax] / double($dbu)}]
set pad_columns {}
set pad_rows    {VDD {} VSS {}}
foreach mterm [[$engine getMaster] getMTerms] {
  set name [$mterm getName]
  if {$name ni {VDD VSS}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {$name eq "VDD"} {
        lappend pad_columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
      dict lappend pad_rows $name [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
}
set pad_columns [lsort -real -unique $pad_columns]
set vdd_rows    [lsort -real -unique [dict get $pad_rows VDD]]
set vss_rows    [lsort -real -unique [dict get $pad_rows VSS]]
if {[llength $pad_columns] < 2 || [llength $vdd_rows] < 2 || [llength $vss_rows] < 2} {
  error "pdn: warp_engine has no supply pads to line the straps up with"
}
set pad_pitch [expr {[lindex $pad_columns 1] - [lindex $pad_columns 0]}]
set row_pitch [expr {[lindex $vdd_rows 1] - [lindex $vdd_rows 0]}]
set pair_y    [expr {$engine_y + ([lindex $vdd_rows 0] + [lindex $vss_rows 0]) / 2.0}]

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# M6 straps are placed so that one pair runs through the middle of the north
# strip, whose rows would otherwise hang on M1 and M2 rails alone.
set north_low  [expr {$engine_top + $::env(MACRO_ROWS_HALO_Y)}]
set north_mid  [expr {($north_low + [$core yMax] / double($dbu)) / 2.0}]
set m6_offset  [pitch_offset [expr {$north_mid - 0.192}] $core_y 10.8]

# M8 pairs run midway between the engines' pad rows, VSS below VDD, so one
# pair also lies over the north strip.
set m8_offset  [pitch_offset [expr {$pair_y + $row_pitch / 2.0 - 1.3}] $core_y $row_pitch]

# M9 straps of each supply pass under its bumps: three straps of a supply
# fall under each 16 um bump, and the other supply's bumps sit half a bump
# pitch away, midway between two of its straps.
set m9_pitch  [expr {$::env(BUMP_PITCH) / 7.0}]
set m9_offset [pitch_offset [lindex $::env(BUMP_ORIGIN) 0] $core_x $m9_pitch]

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -layer M1 -width 0.018 -followpins
add_pdn_stripe -layer M2 -width 0.018 -followpins
add_pdn_stripe -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 1.2
add_pdn_stripe -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset $m6_offset
add_pdn_stripe -layer M7 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 4.0
add_pdn_stripe -layer M8 -width 1.600 -spacing 1.000 -pitch $row_pitch -offset $m8_offset \
  -starts_with GROUND
add_pdn_stripe -layer M9 -width 1.600 -spacing [format %.3f [expr {$m9_pitch / 2.0 - 1.6}]] \
  -pitch [format %.3f $m9_pitch] -offset $m9_offset -starts_with POWER

# V6 and V8 cuts that pdngen packs at its own pitch break the cut spacing
# rules (0.045 and 0.057 um), so those two connections get a wider pitch.
add_pdn_connect -layers {M1 M2}
add_pdn_connect -layers {M2 M5}
add_pdn_connect -layers {M5 M6}
add_pdn_connect -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -layers {M7 M8}
add_pdn_connect -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# The supply bars of each SRAM run east to west on M4 and take vias from the
# core's M5 straps above them.
define_pdn_grid -name sram -macro -cells fakeram7_2048x39 -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# -----------------------------------------------------------------------------
# Engines
# -----------------------------------------------------------------------------
# Over each engine the M7 straps are the engine grid's own, 0.544 um wide and
# centred on the pad columns, VSS half a pitch east of VDD. Each pad takes a
# V6 array and each M8 crossing a V7 array.
define_pdn_grid -name engine -macro -cells warp_engine -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid engine -layer M7 -width 0.544 \
  -spacing [format %.3f [expr {$pad_pitch / 2.0 - 0.544}]] -pitch [format %.3f $pad_pitch] \
  -offset [format %.3f [lindex $pad_columns 0]] -starts_with POWER
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}
