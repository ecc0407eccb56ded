# -----------------------------------------------------------------------------
# geometry.tcl
# Top level bands, columns and macro slots
# -----------------------------------------------------------------------------
# Sourced by the floorplan, pin and macro hooks, so that all of them derive
# the same positions from the macro sizes and the band settings. The flow
# sources hooks inside a procedure, so the values live in a namespace.
namespace eval layout {

variable db  [ord::get_db]
variable dbu [[$db getTech] getDbUnitsPerMicron]

# The site comes from the settings before the rows exist, later from the rows.
variable site NULL
variable rows [[ord::get_db_block] getRows]
if {[llength $rows]} {
  set site [[lindex $rows 0] getSite]
} else {
  foreach lib [$db getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
      set site [$lib findSite $::env(PLACE_SITE)]
    }
  }
}

variable row_h  [expr {[$site getHeight] / double($dbu)}]
variable site_w [expr {[$site getWidth] / double($dbu)}]

proc snap_up {value grid {offset 0.0}} {
  return [expr {$offset + ceil(($value - $offset) / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid {offset 0.0}} {
  return [expr {$offset + floor(($value - $offset) / $grid + 1e-6) * $grid}]
}

# -----------------------------------------------------------------------------
# Masters
# -----------------------------------------------------------------------------
variable sram_master   [$db findMaster fakeram7_2048x39]
variable engine_master [$db findMaster warp_engine]
if {$sram_master eq "NULL" || $engine_master eq "NULL"} {
  error "geometry: fakeram7_2048x39 or warp_engine has no LEF"
}
variable sram_w   [expr {[$sram_master getWidth] / double($dbu)}]
variable sram_h   [expr {[$sram_master getHeight] / double($dbu)}]
variable engine_w [expr {[$engine_master getWidth] / double($dbu)}]
variable engine_h [expr {[$engine_master getHeight] / double($dbu)}]

# -----------------------------------------------------------------------------
# Columns
# -----------------------------------------------------------------------------
# Engines and columns step on 0.432 um, a multiple of both the M5 track pitch
# (0.048) and the site width (0.054), so the engine pins land on the top's
# tracks and every engine edge falls on a site.
variable x_grid    0.432
variable margin    $::env(TOP_CORE_MARGIN)
variable columns   4
variable col_pitch [snap_down [expr {$engine_w + $::env(ENGINE_CHANNEL_MAX)}] $x_grid]
variable channel   [expr {$col_pitch - $engine_w}]
variable die_w     [expr {$columns * $col_pitch}]
variable engine_x0 [snap_down [expr {$channel / 2.0}] $x_grid]

if {$channel < 2 * $margin} {
  error [format "geometry: engine channel of %.3f um is too narrow" $channel]
}

# Each row of a group holds four pairs whose pin edges face a shared pin
# channel, and every SRAM starts on a site. Neighbouring pairs stand back to
# back, held apart by the M4 spacing of wide metal, since the router checks
# that spacing between the M4 obstructions that fill the whole abstract.
variable m4_layer  [[$db getTech] findLayer M4]
variable m4_wide   [expr {[$m4_layer getSpacing [expr {round($sram_w * $dbu)}] \
                             [expr {round($sram_h * $dbu)}]] / double($dbu)}]
variable sram_slot [snap_up [expr {$sram_w + $m4_wide}] $site_w]
variable pin_chan  [snap_up $::env(PIN_CHANNEL) $site_w]
variable pair_w    [expr {2 * $sram_slot + $pin_chan}]
variable group_w   [expr {4 * $pair_w}]
variable group_x0  [snap_down [expr {($col_pitch - $group_w) / 2.0}] $site_w]

# -----------------------------------------------------------------------------
# Bands, from south
# -----------------------------------------------------------------------------
# The SRAM pins lie on M4 tracks (offset 0.012, pitch 0.048) when an R0 or MY
# macro starts on a multiple of 0.048, and an MX or R180 macro 0.032 above one.
variable m4_pitch 0.048
variable lower_y  [snap_up $::env(SOUTH_STRIP) $m4_pitch 0.032]
variable hub_y    [expr {$lower_y + $sram_h}]
variable upper_y  [snap_up [expr {$hub_y + $::env(HUB_CHANNEL)}] $m4_pitch]
variable return_y [expr {$upper_y + $sram_h}]
variable engine_y [snap_up [expr {$return_y + $::env(RETURN_CHANNEL)}] $row_h $margin]
variable core_top [snap_up [expr {$engine_y + $engine_h + $::env(NORTH_STRIP)}] $row_h $margin]
variable die_h    [expr {$core_top + $margin}]

# -----------------------------------------------------------------------------
# Slots
# -----------------------------------------------------------------------------
# Banks 0 to 7 fill the lower row and 8 to 15 the upper row, west to east.
# Lower macros are flipped in y so that the read data pins, which sit at the
# bottom of the master, face the hub. The west macro of a pair is mirrored in
# x so that its pins face its partner.
proc bank_place {group bank} {
  variable col_pitch
  variable group_x0
  variable pair_w
  variable sram_slot
  variable pin_chan
  variable lower_y
  variable upper_y

  set row   [expr {$bank / 8}]
  set index [expr {$bank % 8}]
  set pair  [expr {$index / 2}]
  set east  [expr {$index % 2}]
  set x     [expr {$group * $col_pitch + $group_x0 + $pair * $pair_w
                   + $east * ($sram_slot + $pin_chan)}]
  if {$row == 0} {
    return [list $x $lower_y [expr {$east ? "MX" : "R180"}]]
  }
  return [list $x $upper_y [expr {$east ? "R0" : "MY"}]]
}

proc engine_place {engine} {
  variable col_pitch
  variable engine_x0
  variable engine_y
  return [list [expr {$engine * $col_pitch + $engine_x0}] $engine_y R0]
}

}
