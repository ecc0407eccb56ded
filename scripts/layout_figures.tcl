# -----------------------------------------------------------------------------
# layout_figures.tcl
# SLVT share, engine utilization and engine channels
# -----------------------------------------------------------------------------
# Run in OpenROAD with ENGINE_FLOORPLAN_DEF, ENGINE_DEF, TOP_DEF and LEF_FILES
# set. The engine's macro halo is read from flow/warp_engine/config.mk.

# Targets. Utilization is judged at the floorplan, where the outline is
# derived from it, and rounding the core up to whole double rows (0.54 of
# 111.24 um) lowers it by at most half a point.
set slvt_limit         35.0
set utilization_target 64.0
set utilization_band   0.5
set channel_limit      12.0

set misses {}

proc fail {check message} {
  lappend ::misses $check
  puts "FAIL $check: $message"
}

proc pass {check message} {
  puts "PASS $check: $message"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Inputs
foreach name {ENGINE_FLOORPLAN_DEF ENGINE_DEF TOP_DEF LEF_FILES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "layout_figures: $name is not set"
    exit 2
  }
}
foreach file [concat $::env(LEF_FILES) $::env(ENGINE_FLOORPLAN_DEF) $::env(ENGINE_DEF) $::env(TOP_DEF)] {
  if {![file readable $file]} {
    puts "layout_figures: cannot read $file"
    exit 2
  }
}

set stream [open flow/warp_engine/config.mk]
foreach line [split [read $stream] \n] {
  regexp {^\s*export\s+MACRO_PLACE_HALO\s*\??=\s*([\d.]+)\s+([\d.]+)\s*$} $line -> halo_x halo_y
}
close $stream
if {![info exists halo_x]} {
  puts "layout_figures: no MACRO_PLACE_HALO in flow/warp_engine/config.mk"
  exit 2
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# -----------------------------------------------------------------------------
# Cell counts
# -----------------------------------------------------------------------------
# Fill, decap and tap cells are left out of the counts, because fill and
# decap cells come in every Vt and would drown the share.
proc count_cells {block} {
  set cells 0
  set slvt  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc share {slvt cells} {
  return [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
}

# -----------------------------------------------------------------------------
# Engine at the floorplan
# -----------------------------------------------------------------------------
# Every standard cell, taps included, and the macro count over the whole core.
read_def $::env(ENGINE_FLOORPLAN_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set floorplan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set floorplan_area [expr {$floorplan_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set floorplan_core [expr {[um [$core dx]] * [um [$core dy]]}]
if {$floorplan_core <= 0} {
  puts "layout_figures: [$block getName] has no core at the floorplan"
  exit 2
}
set floorplan_utilization [expr {100.0 * $floorplan_area / $floorplan_core}]
odb::dbChip_destroy [[ord::get_db] getChip]

# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------
read_def $::env(ENGINE_DEF)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set engine [$block getName]
set core   [$block getCoreArea]
if {[llength [$block getRows]] == 0} {
  puts "layout_figures: $engine has no rows, so no core"
  exit 2
}
lassign [count_cells $block] engine_cells engine_slvt

# Taps count as cells here, as in the floorplan's sizing. Halos are clipped
# to the core.
set cell_area    0.0
set blocked_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set x0 [expr {max([$core xMin], [$box xMin] - round($halo_x * $dbu))}]
    set y0 [expr {max([$core yMin], [$box yMin] - round($halo_y * $dbu))}]
    set x1 [expr {min([$core xMax], [$box xMax] + round($halo_x * $dbu))}]
    set y1 [expr {min([$core yMax], [$box yMax] + round($halo_y * $dbu))}]
    if {$x1 > $x0 && $y1 > $y0} {
      set blocked_area [expr {$blocked_area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    }
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set free_area   [expr {$core_area - $blocked_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]

odb::dbChip_destroy [[ord::get_db] getChip]

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
read_def $::env(TOP_DEF)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set top   [$block getName]
lassign [count_cells $block] top_cells top_slvt

set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine} {
    lappend engines [list [[$inst getBBox] xMin] $inst]
  }
}
set engines [lmap entry [lsort -integer -index 0 $engines] {lindex $entry 1}]
set copies  [llength $engines]

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------
set flat_cells [expr {$top_cells + $copies * $engine_cells}]
set flat_slvt  [expr {$top_slvt + $copies * $engine_slvt}]
set flat_share [share $flat_slvt $flat_cells]
set levels [format "%s %.1f%% of %d, %s %.1f%% of %d" \
              $engine [share $engine_slvt $engine_cells] $engine_cells \
              $top [share $top_slvt $top_cells] $top_cells]
if {$flat_cells == 0} {
  error "layout_figures: no cells counted in $engine and $top"
}
if {$copies != 4} {
  fail slvt "$copies instances of $engine in $top, not 4"
} elseif {$flat_share > $slvt_limit} {
  fail slvt [format "flat share %.1f%% of %d cells, over %.0f%% (%s)" \
               $flat_share $flat_cells $slvt_limit $levels]
} else {
  pass slvt [format "flat share %.1f%% of %d cells, at most %.0f%% (%s)" \
               $flat_share $flat_cells $slvt_limit $levels]
}

# -----------------------------------------------------------------------------
# Engine utilization
# -----------------------------------------------------------------------------
set detail [format "%.1f um2 of cells and macro in %.1f um2 of core" $floorplan_area $floorplan_core]
if {$floorplan_utilization > $utilization_target
    || $floorplan_utilization < $utilization_target - $utilization_band} {
  fail utilization [format "%s %.1f%% at the floorplan, outside %.1f%% to %.0f%% (%s)" \
                      $engine $floorplan_utilization [expr {$utilization_target - $utilization_band}] \
                      $utilization_target $detail]
} else {
  pass utilization [format "%s %.1f%% at the floorplan, %.1f%% to %.0f%% (%s)" \
                      $engine $floorplan_utilization [expr {$utilization_target - $utilization_band}] \
                      $utilization_target $detail]
}
puts [format "INFO routed utilization %s %.1f%%, not limited (%.1f um2 of cells in %.1f um2 of core less %.1f um2 of macros and halos)" \
        $engine $utilization $cell_area $core_area $blocked_area]

# -----------------------------------------------------------------------------
# Engine channels
# -----------------------------------------------------------------------------
set widths {}
set wide   {}
for {set index 1} {$index < $copies} {incr index} {
  set west  [lindex $engines [expr {$index - 1}]]
  set east  [lindex $engines $index]
  set width [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  lappend widths [format %.3f $width]
  if {$width > $channel_limit || $width < 0} {
    lappend wide [format "%.3f um between %s and %s" $width [$west getName] [$east getName]]
  }
}
if {$copies < 2} {
  fail channels "$copies instances of $engine in $top, no channel to measure"
} elseif {[llength $wide]} {
  foreach gap $wide {
    fail channels "$gap, outside 0 to [format %.0f $channel_limit] um"
  }
} else {
  pass channels "[join $widths {, }] um, at most [format %.0f $channel_limit] um"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set missed [lsort -unique $misses]
if {[llength $missed]} {
  puts "layout_figures: [llength $missed] of 3 targets missed ([join $missed {, }])"
  exit 1
}
puts "layout_figures: SLVT share, engine utilization and channels met"
exit 0
