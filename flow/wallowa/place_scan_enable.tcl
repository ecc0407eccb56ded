# -----------------------------------------------------------------------------
# place_scan_enable.tcl
# Planned scan enable tree before placement repair
# -----------------------------------------------------------------------------
source $::env(DESIGN_DIR)/geometry.tcl

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set port     [$block findBTerm scan_en]
set port_net [$port getNet]

namespace eval scan_enable {
  variable repeater_kinds {}
  variable pin_caps       {}
  variable blocked        {}
  variable core_box       {}
  variable buffer_cells   {}
  variable new_cells      {}
  variable kept_nets      {}
  variable planned_nets   {}
  variable regions        {}
  variable wire_cap       0.17
}

# -----------------------------------------------------------------------------
# Old tree
# -----------------------------------------------------------------------------
# The functional constraints hold scan_en at 0, so timing-driven global
# placement buffers it for slew and load alone and leaves chains of up to 46
# cells. Those buffers and inverter pairs are removed, and every load is
# joined to the port net again.
proc scan_enable::repeater_kind {master} {
  variable repeater_kinds
  set name [$master getName]
  if {![dict exists $repeater_kinds $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    set kind ""
    if {$cell ne "" && [get_property $cell is_buffer]} {
      set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
      set kind inverter
    }
    dict set repeater_kinds $name $kind
  }
  return [dict get $repeater_kinds $name]
}

set old_cells {}
set old_nets  {}
set sinks     {}
set nets      [list [list $port_net 0]]
for {set index 0} {$index < [llength $nets]} {incr index} {
  lassign [lindex $nets $index] net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [scan_enable::repeater_kind [$inst getMaster]]
    if {$kind eq ""} {
      if {$inverted} {
        error "place_scan_enable: [$inst getName] takes scan_en through an odd number of inverters"
      }
      lappend sinks $iterm
      continue
    }
    lappend old_cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend old_nets [$output getNet]
        lappend nets [list [$output getNet] [expr {$inverted ^ ($kind eq "inverter")}]]
      }
    }
  }
}

foreach iterm $sinks {
  if {[$iterm getNet] ne $port_net} {
    $iterm disconnect
    $iterm connect $port_net
  }
}
foreach inst $old_cells {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}
puts "place_scan_enable: [llength $old_cells] old buffers and inverters removed, [llength $sinks] loads"

# -----------------------------------------------------------------------------
# Free places
# -----------------------------------------------------------------------------
# Macros, with their halo, and the whole engine row hold no rows, so a buffer
# whose planned place falls there goes to the nearest free point beside it.
# A database box in um, grown by margin on every side.
proc scan_enable::box_um {box margin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
               [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
}

set halo 2.5
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend scan_enable::blocked [scan_enable::box_um [$inst getBBox] $halo]
  }
}
set scan_enable::core_box [scan_enable::box_um [$block getCoreArea] -1.0]
lassign $scan_enable::core_box core_x0 core_y0 core_x1 core_y1
lappend scan_enable::blocked [list $core_x0 [expr {$layout::engine_y - $halo}] \
                                   $core_x1 [expr {$layout::engine_y + $layout::engine_h + 0.5}]]

proc scan_enable::blocking_box {x y} {
  variable blocked
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return ""
}

proc scan_enable::free_spot {x y} {
  variable core_box
  lassign $core_box x0 y0 x1 y1
  set x [expr {min(max($x, $x0), $x1)}]
  set y [expr {min(max($y, $y0), $y1)}]
  if {[blocking_box $x $y] eq ""} {
    return [list $x $y]
  }
  set best     ""
  set distance 1e30
  foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
    set px $x
    set py $y
    for {set step 0} {$step < 20} {incr step} {
      set box [blocking_box $px $py]
      if {$box eq ""} break
      lassign $box bx0 by0 bx1 by1
      switch -- "$dx $dy" {
        "-1 0" { set px [expr {$bx0 - 0.5}] }
        "1 0"  { set px [expr {$bx1 + 0.5}] }
        "0 -1" { set py [expr {$by0 - 0.5}] }
        "0 1"  { set py [expr {$by1 + 0.5}] }
      }
    }
    if {$px < $x0 || $px > $x1 || $py < $y0 || $py > $y1 || [blocking_box $px $py] ne ""} continue
    set gap [expr {abs($px - $x) + abs($py - $y)}]
    if {$gap < $distance} {
      set distance $gap
      set best [list $px $py]
    }
  }
  if {$best eq ""} {
    error "place_scan_enable: no free place near $x $y"
  }
  return $best
}

# -----------------------------------------------------------------------------
# Buffers
# -----------------------------------------------------------------------------
# A load is a list {x y cap iterm}. A buffer is sized from its load, pins and
# an estimated star of wire, at SCAN_ENABLE_LOAD_PER_DRIVE fF for each unit of
# drive, which keeps its slew well under the limit at SS.
set load_per_unit $::env(SCAN_ENABLE_LOAD_PER_DRIVE)
foreach name $::env(SCAN_ENABLE_BUFFERS) {
  regexp {x([0-9]+)} $name match drive
  set pin [lindex [get_lib_pins */$name/A] 0]
  lappend scan_enable::buffer_cells [list $name [expr {$drive * $load_per_unit}] [get_property $pin capacitance]]
}

proc scan_enable::pin_cap {iterm} {
  variable pin_caps
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $pin_caps $key]} {
    set pin [lindex [get_lib_pins -quiet */$key] 0]
    dict set pin_caps $key [expr {$pin eq "" ? 1.0 : [get_property $pin capacitance]}]
  }
  return [dict get $pin_caps $key]
}

proc scan_enable::load_item {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "place_scan_enable: [[$iterm getInst] getName] is not placed"
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [pin_cap $iterm] $iterm]
}

proc scan_enable::box_size {loads} {
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc scan_enable::wire_length {x y loads} {
  set box [box_size [concat [list [list $x $y]] $loads]]
  return [expr {$box * max(1.0, 0.5 * sqrt([llength $loads]))}]
}

# Makes one buffer that drives the loads, placed at the free point nearest
# to x y, and returns it as a load of the level above.
proc scan_enable::drive {name x y loads {level planned}} {
  variable buffer_cells
  variable wire_cap
  variable new_cells
  variable kept_nets
  variable planned_nets
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set loads [lsearch -all -inline -not $loads ""]
  if {![llength $loads]} {
    return ""
  }
  lassign [free_spot $x $y] x y
  set load [expr {$wire_cap * [wire_length $x $y $loads]}]
  foreach item $loads {
    set load [expr {$load + [lindex $item 2]}]
  }
  set choice [lindex $buffer_cells end]
  foreach cell $buffer_cells {
    if {$load <= [lindex $cell 1]} {
      set choice $cell
      break
    }
  }
  lassign $choice cell_name limit input_cap

  set master [[ord::get_db] findMaster $cell_name]
  set inst   [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
                    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      $output connect $net
    }
  }
  foreach item $loads {
    set iterm [lindex $item 3]
    $iterm disconnect
    $iterm connect $net
  }
  lappend new_cells $inst
  if {$level ne "leaf"} {
    lappend kept_nets $net
  }
  if {$level eq "planned"} {
    lappend planned_nets $net
  }
  return [list $x $y $input_cap [$inst findITerm A]]
}

# Splits loads by the longer side of their box into parts of equal count.
proc scan_enable::partition {loads parts} {
  if {$parts <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $loads]
  set first  [expr {$parts / 2}]
  set cut    [expr {int(round([llength $loads] * double($first) / $parts))}]
  return [concat [partition [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [partition [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# Halves loads until each part spans at most span um.
proc scan_enable::compact {loads span} {
  if {[llength $loads] <= 1 || [box_size $loads] <= $span} {
    return [list $loads]
  }
  set parts {}
  foreach half [partition $loads 2] {
    lappend parts {*}[compact $half $span]
  }
  return $parts
}

# Leaves of at most LEAF_FANOUT sinks within LEAF_SPAN um, then levels of at
# most BRANCH_FANOUT buffers, until the region's driver is left with
# BRANCH_FANOUT loads or fewer.
proc scan_enable::cluster {name loads} {
  if {![llength $loads]} {
    return {}
  }
  set fanout $::env(SCAN_ENABLE_LEAF_FANOUT)
  set level  leaf
  set depth  0
  while {$depth == 0 || [llength $loads] > $::env(SCAN_ENABLE_BRANCH_FANOUT)} {
    set parts  [expr {int(ceil([llength $loads] / double($fanout)))}]
    set groups [partition $loads $parts]
    if {$depth == 0} {
      set groups [concat {*}[lmap group $groups { compact $group $::env(SCAN_ENABLE_LEAF_SPAN) }]]
    }
    set above {}
    set count 0
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
      lappend above [drive ${name}_${level}${depth}_$count $x $y $group $level]
      incr count
    }
    set loads  $above
    set fanout $::env(SCAN_ENABLE_BRANCH_FANOUT)
    set level  branch
    incr depth
  }
  return $loads
}

# -----------------------------------------------------------------------------
# Sinks by region
# -----------------------------------------------------------------------------
# The top's sinks fall into the five bands of each group column. The engine
# pins are kept apart for their own branches.
set band_tops [list south $layout::lower_y lower $layout::hub_y hub $layout::upper_y \
                    upper $layout::return_y return 1e30]
set engine_pins {}
foreach iterm $sinks {
  set item [scan_enable::load_item $iterm]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend engine_pins $item
    continue
  }
  lassign $item x y
  foreach {band top} $band_tops {
    if {$y < $top} break
  }
  set column [expr {min(3, max(0, int($x / $layout::col_pitch)))}]
  dict lappend scan_enable::regions "$band $column" $item
}
if {[llength $engine_pins] != 4} {
  error "place_scan_enable: [llength $engine_pins] engine scan_en pins, not 4"
}
set engine_pins [lsort -real -index 0 $engine_pins]

# A region's clusters and its driver, which also drives the loads given as
# more. The driver stands at the centre of its loads, because the clusters of
# a macro row can lie far to one side of the column's centre.
proc scan_enable::region {name band column {more {}}} {
  variable regions
  set loads {}
  if {[dict exists $regions "$band $column"]} {
    set loads [cluster $name [dict get $regions "$band $column"]]
  }
  set loads [lsearch -all -inline -not [concat $loads $more] ""]
  if {![llength $loads]} {
    return ""
  }
  set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 0 }]] / [llength $loads]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]
  return [drive $name $x $y $loads]
}

# -----------------------------------------------------------------------------
# Engine branches
# -----------------------------------------------------------------------------
# Each engine pin is driven from the north strip right above it. The branches
# leave the root on their own, rise through the gap between groups 1 and 2
# and the return channel to the north strip at the die centre, and split
# there to the west and east engines, so that no top load slows them.
set centre_x [expr {$layout::die_w / 2.0}]
set lower_y  [expr {$layout::lower_y + $layout::sram_h / 2.0}]
set hub_y    [expr {($layout::hub_y + $layout::upper_y) / 2.0}]
set upper_y  [expr {$layout::upper_y + $layout::sram_h / 2.0}]
set north_y  [expr {($layout::engine_y + $layout::engine_h + $core_y1) / 2.0}]

lassign $engine_pins pin0 pin1 pin2 pin3
set engine0 [scan_enable::drive scan_enable_engine0 [lindex $pin0 0] $north_y [list $pin0]]
set engine1 [scan_enable::drive scan_enable_engine1 [lindex $pin1 0] $north_y [list $pin1 $engine0]]
set engine3 [scan_enable::drive scan_enable_engine3 [lindex $pin3 0] $north_y [list $pin3]]
set engine2 [scan_enable::drive scan_enable_engine2 [lindex $pin2 0] $north_y [list $pin2 $engine3]]
set split   [scan_enable::drive scan_enable_engine_split $centre_x $north_y [list $engine1 $engine2]]
set rise    [scan_enable::drive scan_enable_engine_rise $centre_x $upper_y [list $split]]
set engines [scan_enable::drive scan_enable_engines $centre_x $lower_y [list $rise]]

# -----------------------------------------------------------------------------
# Group columns
# -----------------------------------------------------------------------------
# A tap in the hub channel at the centre of each column drives the drivers of
# the column's hub region, its lower macro row and its upper macro row. The
# lower row's driver feeds the south strip's, and the upper row's feeds the
# return channel's.
set taps {}
for {set column 0} {$column < 4} {incr column} {
  set x    [expr {($column + 0.5) * $layout::col_pitch}]
  set name scan_enable_column$column

  set south  [scan_enable::region ${name}_south south $column]
  set lower  [scan_enable::region ${name}_lower lower $column [list $south]]
  set return [scan_enable::region ${name}_return return $column]
  set upper  [scan_enable::region ${name}_upper upper $column [list $return]]
  set hub    [scan_enable::region ${name}_hub hub $column]

  lappend taps [scan_enable::drive $name $x $hub_y [list $hub $lower $upper]]
}

# -----------------------------------------------------------------------------
# Spine and root
# -----------------------------------------------------------------------------
# The spine runs along the hub channel, which holds half of the sinks and
# lies midway between the south strip and the return channel. Each half has
# a driver of its own at the die centre and a repeater halfway, because one
# driver for both halves left 336 ps of slew at their ends on the routed top,
# where the spine detours round the lanes on M6. The root stands at the port
# and drives only the spine and the engine branches, so every register of the
# top sees at least seven buffers after the port and none takes scan_en ahead
# of its hold time.
set west_x    [expr {([lindex $taps 0 0] + [lindex $taps 1 0]) / 2.0}]
set east_x    [expr {([lindex $taps 2 0] + [lindex $taps 3 0]) / 2.0}]
set west_taps [scan_enable::drive scan_enable_spine_columns01 $west_x $hub_y [lrange $taps 0 1]]
set east_taps [scan_enable::drive scan_enable_spine_columns23 $east_x $hub_y [lrange $taps 2 3]]
set west_half [scan_enable::drive scan_enable_spine_west_half [expr {($centre_x + $west_x) / 2.0}] $hub_y \
                 [list $west_taps]]
set east_half [scan_enable::drive scan_enable_spine_east_half [expr {($centre_x + $east_x) / 2.0}] $hub_y \
                 [list $east_taps]]
set west      [scan_enable::drive scan_enable_spine_west $centre_x $hub_y [list $west_half]]
set east      [scan_enable::drive scan_enable_spine_east $centre_x $hub_y [list $east_half]]

set port_box [$port getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set root     [scan_enable::drive scan_enable_root $port_x 0 [list $west $east $engines]]
[lindex $root 3] connect $port_net

# -----------------------------------------------------------------------------
# Protection and layers
# -----------------------------------------------------------------------------
# Later repair would take the buffers out again, because no functional path
# passes them. Every new cell is kept, and so is every net above the leaves.
# Leaf nets stay open, since the tree builder joins the copies of a clock gate
# to the net of the gate that it copies. Only the planned nets, which cross
# macro rows and channels, are held to SCAN_ENABLE_LAYERS. The nets inside a
# region keep every layer, so that they do not crowd M6 in the channels.
foreach inst $scan_enable::new_cells {
  $inst setDoNotTouch 1
}
foreach net $scan_enable::kept_nets {
  $net setDoNotTouch 1
}

set ::bus_layer_sets [list $::env(SCAN_ENABLE_LAYERS) $scan_enable::planned_nets]
source $::env(BUS_LAYERS_TCL)
global_connect

set counts {}
foreach inst $scan_enable::new_cells {
  dict incr counts [[$inst getMaster] getName]
}
puts "place_scan_enable: [llength $scan_enable::new_cells] buffers for [llength $sinks] loads,\
      [llength $scan_enable::planned_nets] planned nets on $::env(SCAN_ENABLE_LAYERS)"
dict for {name count} $counts {
  puts [format "  %-22s %5d" $name $count]
}
