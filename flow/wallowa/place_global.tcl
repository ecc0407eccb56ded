# -----------------------------------------------------------------------------
# place_global.tcl
# Scan chains, regions, lanes and bus layers after global placement
# -----------------------------------------------------------------------------
source $::env(DESIGN_DIR)/../common/scan_stitch.tcl
source $::env(DESIGN_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------
# The regions have done their work once the stages stand in their bands. The
# placer keeps cells out of a region that they are not in, so repeaters that
# repair adds later, and cells that legalizing moves off a macro, would be
# sent round the regions. They are removed here.
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# -----------------------------------------------------------------------------
# Bus nets
# -----------------------------------------------------------------------------
# A wire that spans BUS_MIN_LENGTH or more, counted over the repeaters that
# drive it, is a long hop of the bus plan, which routes it on M6 and M7. It
# gets that layer range from here on, so that estimates and repairs price
# the wire on the layers that routing is held to, and buffers added later on
# such a net take over its layers. The clock nets, which the tree builder routes, and the
# scan enable, which is constant in functional mode, keep the default range.
set min_length [expr {$::env(BUS_MIN_LENGTH) * $dbu}]

proc is_repeater {master} {
  global repeater_masters
  set name [$master getName]
  if {![dict exists $repeater_masters $name]} {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    dict set repeater_masters $name [expr {[regexp {^(BUF|INV|CKINV|HB)} $name] && $signals == 2}]
  }
  return [dict get $repeater_masters $name]
}

# The nets that a net reaches through repeaters, itself first
proc repeater_tree {net} {
  set tree [list $net]
  for {set index 0} {$index < [llength $tree]} {incr index} {
    foreach iterm [[lindex $tree $index] getITerms] {
      if {![$iterm isInputSignal] || ![is_repeater [[$iterm getInst] getMaster]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree [$output getNet]
        }
      }
    }
  }
  return $tree
}

set ::repeater_masters {}
source $::env(DESIGN_DIR)/place_lanes.tcl

set excluded {}
foreach net [sta::find_all_clk_nets] {
  dict set excluded $net 1
}
foreach net [repeater_tree [[$block findBTerm scan_en] getNet]] {
  dict set excluded $net 1
}

set ::bus_nets {}
set trees      0
set span_total 0.0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $excluded $net]} continue

  set repeated 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_repeater [[$iterm getInst] getMaster]]} {
      set repeated 1
    }
  }
  if {$repeated} continue

  set tree [repeater_tree $net]
  set xs {}
  set ys {}
  foreach member $tree {
    foreach iterm [$member getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$member getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span < $min_length} continue

  lappend ::bus_nets {*}$tree
  incr trees
  set span_total [expr {$span_total + $span / double($dbu)}]
}

# Lane hops get LANE_LAYERS whatever their length. Their stations stand in
# narrow bands where M6 is full of the lanes passing by, so they may also
# leave on M4 along the channel.
set lane_set {}
foreach net $::lane_nets {
  dict set lane_set $net 1
}
set ::bus_nets [lmap net [lsort -unique $::bus_nets] {
  expr {[dict exists $lane_set $net] ? [continue] : $net}
}]

# The south strip has no macros, and M6 alone there cannot take the fill
# distribution (636 bits to each side). Bus nets that stay inside the strip
# keep M4 as well.
set strip_top [expr {$layout::lower_y * $dbu}]
set strip_nets {}
set upper_nets {}
foreach net $::bus_nets {
  set inside 1
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found && $y > $strip_top} {
      set inside 0
      break
    }
  }
  foreach bterm [$net getBTerms] {
    if {[[$bterm getBBox] yMin] > $strip_top} {
      set inside 0
    }
  }
  if {$inside} {
    lappend strip_nets $net
  } else {
    lappend upper_nets $net
  }
}
set ::bus_layer_sets [list $::env(BUS_LAYERS) $upper_nets $::env(STRIP_BUS_LAYERS) $strip_nets \
                       $::env(LANE_LAYERS) $::lane_nets]

source $::env(BUS_LAYERS_TCL)

puts [format "place_global: %d bus wires, %d nets on %s, %d in the south strip on %s, %d lane hops on %s" \
        $trees [llength $upper_nets] $::env(BUS_LAYERS) [llength $strip_nets] $::env(STRIP_BUS_LAYERS) \
        [llength $::lane_nets] $::env(LANE_LAYERS)]
