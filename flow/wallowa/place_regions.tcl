# -----------------------------------------------------------------------------
# place_regions.tcl
# Placement regions for the top's pipeline stages
# -----------------------------------------------------------------------------
# Synthesis flattens the top and keeps module names only on registers. The
# registers go to the region of their stage, and each logic cell follows the
# registers that it feeds, or where those lie in several regions, the
# registers that feed it. The placer keeps every other cell out of a region,
# so logic left outside its stage's region would be pushed into a gap or
# over a macro. No two regions overlap.
source $::env(DESIGN_DIR)/geometry.tcl

set block [ord::get_db_block]

proc make_region {name x0 y0 x1 y1} {
  set block  [ord::get_db_block]
  set dbu    $layout::dbu
  set core   [$block getCoreArea]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {max([$core xMin], round($x0 * $dbu))}] [expr {max([$core yMin], round($y0 * $dbu))}] \
    [expr {min([$core xMax], round($x1 * $dbu))}] [expr {min([$core yMax], round($y1 * $dbu))}]
  return $region
}

proc group_span {column} {
  set x0 [expr {$column * $layout::col_pitch + $layout::group_x0}]
  return [list $x0 [expr {$x0 + $layout::group_w}]]
}

# -----------------------------------------------------------------------------
# Bands
# -----------------------------------------------------------------------------
# The south strip holds the mesh port registers below the fill stations, and
# the return channel holds three bands of stations. A lane whose near group
# stands under its engine launches and merges in two bands at the top of the
# hub channel instead, so that half of the long lane hops cross the middle of
# the die below the upper row, whose M6 then carries only the other half. The
# macro halos keep rows out of the first microns of each band.
set strip_middle [expr {$::env(SOUTH_STRIP) / 2.0}]
set hub_launch_y [expr {$layout::upper_y - $::env(HUB_LANE_BAND)}]
set hub_merge_y  [expr {($hub_launch_y + $layout::upper_y) / 2.0}]

#                    Bottom (um)                           Top (um)
set port_band      [list 4                                 $strip_middle]
set fill_band      [list $strip_middle                     $layout::lower_y]
set hub_band       [list $layout::hub_y                    $hub_launch_y]
set hub_launch     [list $hub_launch_y                     $hub_merge_y]
set hub_merge      [list $hub_merge_y                      $layout::upper_y]
set launch_band    [list $layout::return_y                 [expr {$layout::return_y + 14}]]
set station_band   [list [expr {$layout::return_y + 14}]   [expr {$layout::return_y + 24}]]
set merge_band     [list [expr {$layout::return_y + 24}]   $layout::engine_y]

proc in_hub {engine lane} {
  return [expr {$lane == $engine % 2}]
}

proc lane_bands {engine lane} {
  upvar 1 hub_launch hub_launch hub_merge hub_merge launch_band launch_band merge_band merge_band
  if {[in_hub $engine $lane]} {
    return [list hub $hub_launch $hub_merge]
  }
  return [list return $launch_band $merge_band]
}

# -----------------------------------------------------------------------------
# Regions by column
# -----------------------------------------------------------------------------
# The fill station and the hub span their group, a mesh port stands under the
# mesh pins, and each pin channel holds the bank input and fill registers of
# its two banks. The pop credit register of a mesh queue stands in the hub
# channel west of its group, beside the credit station that it feeds. Below
# the engine's mesh pins, as the bus plan has it, it pulled the mesh clock
# gate away from the port and took about 45 ps more from the gate's enable
# (run K2), since that enable joins the port and queue valid bits.
for {set column 0} {$column < 4} {incr column} {
  lassign [group_span $column] x0 x1
  set fill($column) [make_region fill$column $x0 [lindex $fill_band 0] $x1 [lindex $fill_band 1]]
  set hub($column)  [make_region hub$column $x0 [lindex $hub_band 0] $x1 [lindex $hub_band 1]]

  for {set bank 0} {$bank < 16} {incr bank 2} {
    lassign [layout::bank_place $column $bank] west_x y
    set east_x [lindex [layout::bank_place $column [expr {$bank + 1}]] 0]
    set pins($column,[expr {$bank / 2}]) \
      [make_region pins${column}_[expr {$bank / 2}] [expr {$west_x + $layout::sram_w}] $y \
         $east_x [expr {$y + $layout::sram_h}]]
  }

  lassign [layout::engine_place $column] engine_x
  set mesh($column) [make_region mesh$column [expr {$engine_x - 2}] [lindex $port_band 0] \
                       [expr {$engine_x + 18}] [lindex $port_band 1]]
  set mesh_credit($column) [make_region mesh_credit$column [expr {$engine_x - 2}] [lindex $hub_band 0] \
                             [expr {$x0 - 0.5}] [lindex $hub_band 1]]
}

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------
# The merge station of a lane stands above the nearer of its two source
# groups, and above its own engine where both are one column away.
proc lane_column {engine lane} {
  set near_gap [expr {abs($lane - $engine)}]
  set far_gap  [expr {abs($lane + 2 - $engine)}]
  if {$near_gap == $far_gap} {
    return $engine
  }
  return [expr {$near_gap < $far_gap ? $lane : $lane + 2}]
}

proc side {from to} {
  return [expr {$to > $from ? "east" : $to < $from ? "west" : "own"}]
}

# The long lane hop runs from the far group's launch register to the merge
# station, so both stand in the halves of their columns that face each
# other. The launch registers of the engines whose merge station is in the
# group's own column, and a merge station fed from both sides, take the
# other half. Merge stations keep east of the engine's mesh pins.
for {set group 0} {$group < 4} {incr group} {
  lassign [group_span $group] x0 x1
  set middle [expr {($x0 + $x1) / 2.0}]
  set lane   [expr {$group % 2}]
  foreach {engine} {0 1 2 3} {
    lassign [lane_bands $engine $lane] name band
    set side [side $group [lane_column $engine $lane]]
    if {![info exists launch($group,$name,west)]} {
      set launch($group,$name,west) [make_region launch${group}_${name}_west $x0 [lindex $band 0] \
                                       $middle [lindex $band 1]]
      set launch($group,$name,east) [make_region launch${group}_${name}_east $middle [lindex $band 0] \
                                       $x1 [lindex $band 1]]
    }
    if {$side ne "own"} {
      set facing($group,$name) $side
    }
    set launch_of($group,$engine) [list $name $side]
  }
  for {set engine 0} {$engine < 4} {incr engine} {
    lassign $launch_of($group,$engine) name side
    if {$side eq "own"} {
      set side [expr {[info exists facing($group,$name)] && $facing($group,$name) eq "east" ? "west" : "east"}]
    }
    set launch_region($group,$engine) $launch($group,$name,$side)
  }
}

for {set engine 0} {$engine < 4} {incr engine} {
  for {set lane 0} {$lane < 2} {incr lane} {
    set column [lane_column $engine $lane]
    set far    [expr {$column == $lane ? $lane + 2 : $column == $lane + 2 ? $lane : $column}]
    set name   [lindex [lane_bands $engine $lane] 0]
    set merge_side($engine,$lane) [side $column $far]
    if {$merge_side($engine,$lane) ne "own"} {
      set merge_facing($column,$name) $merge_side($engine,$lane)
    }
  }
}

for {set engine 0} {$engine < 4} {incr engine} {
  for {set lane 0} {$lane < 2} {incr lane} {
    set column [lane_column $engine $lane]
    lassign [lane_bands $engine $lane] name unused band
    set half $merge_side($engine,$lane)
    if {$half eq "own" && [info exists merge_facing($column,$name)]} {
      set half [expr {$merge_facing($column,$name) eq "east" ? "west" : "east"}]
    }
    if {![info exists merge_at($column,$name,$half)]} {
      lassign [layout::engine_place $column] engine_x
      set middle [expr {$engine_x + $layout::engine_w / 2.0}]
      set x0 [expr {$half eq "east" ? $middle : $engine_x + 32}]
      set x1 [expr {$half eq "west" ? $middle : $engine_x + $layout::engine_w}]
      set merge_at($column,$name,$half) [make_region merge${column}_${name}_$half $x0 [lindex $band 0] \
                                           $x1 [lindex $band 1]]
    }
    set merge($engine,$lane) $merge_at($column,$name,$half)
  }
}

# -----------------------------------------------------------------------------
# Request network
# -----------------------------------------------------------------------------
# A request station and its credit station stand midway between the engine
# and the group's column, 40 um wide. Stations of engine e and group g and of
# engine g and group e share a midpoint, so they share a region.
proc column_middle {column} {
  return [expr {($column + 0.5) * $layout::col_pitch}]
}

for {set engine 0} {$engine < 4} {incr engine} {
  for {set group 0} {$group < 4} {incr group} {
    set middle [expr {([column_middle $engine] + [column_middle $group]) / 2.0}]
    set key    [expr {round($middle)}]
    if {![info exists station_at($key)]} {
      set station_at($key) [make_region station$key [expr {$middle - 20}] [lindex $station_band 0] \
                              [expr {$middle + 20}] [lindex $station_band 1]]
    }
    set station($engine,$group) $station_at($key)
  }
}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------
# A launch register holds one 288-bit beat for each engine.
set beat_bits 288

# Index of a bit in the flattened request network registers, whose packed
# arrays run [group][engine][bit] and, for the credits, [engine][group].
set request_widths {group_req_valid 1 group_req_view_slot 1 group_req_x 9 group_req_y 5}

set ::stage_of {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match {u_*$_*} $name]} continue
  if {[regexp {^u_group(\d)\.u_crossbar\.launch_(valid|ahead|data)\\?\[(\d+)\\?\]} $name -> group register bit]} {
    set engine [expr {$register eq "data" ? $bit / $beat_bits : $bit}]
    set region $launch_region($group,$engine)
  } elseif {[regexp {^u_group(\d)\.g_bank\\?\[(\d+)\\?\]} $name -> group bank]} {
    set region $pins($group,[expr {$bank / 2}])
  } elseif {[regexp {^u_group(\d)\.} $name -> group]} {
    set region $hub($group)
  } elseif {[regexp {^u_return(\d)_lane(\d)\.} $name -> engine lane]} {
    set region $merge($engine,$lane)
  } elseif {[regexp {^u_reset\.(south|column|group)_rst_n\\?\[(\d)\\?\]} $name -> stage column]} {
    set region [expr {$stage eq "south" ? $fill($column) : $hub($column)}]
  } elseif {[regexp {^u_reset\.lane_rst_n\\?\[(\d)\\?\]} $name -> index]} {
    set region $merge([expr {$index / 2}],[expr {$index % 2}])
  } elseif {[regexp {^u_fill\.g_station\\?\[(\d)\\?\]\.} $name -> group]} {
    set region $fill($group)
  } elseif {[regexp {^u_fill\.(group_fill_valid|credit_return)\\?\[(\d)\\?\]} $name -> register group]} {
    set region $fill($group)
  } elseif {[regexp {^u_mesh(\d)\.(port_|credits|south_ready)} $name -> engine]} {
    set region $mesh($engine)
  } elseif {[regexp {^u_mesh(\d)\.pop_credit} $name -> engine]} {
    set region $mesh_credit($engine)
  } elseif {[regexp {^u_request\.(\w+)\\?\[(\d+)\\?\]} $name -> register bit]} {
    if {$register eq "engine_req_credit"} {
      set engine [expr {$bit / 4}]
      set group  [expr {$bit % 4}]
    } else {
      set pair   [expr {$bit / [dict get $request_widths $register]}]
      set group  [expr {$pair / 4}]
      set engine [expr {$pair % 4}]
    }
    set region $station($engine,$group)
  } else {
    continue
  }
  dict set ::stage_of $inst $region
}

# -----------------------------------------------------------------------------
# Logic
# -----------------------------------------------------------------------------
# The regions that a cell reaches through logic alone, towards its loads or
# towards its drivers. Ports, macros, clock gates and registers outside every
# region count as "none". Two or more regions come back as "mixed".
proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

proc cell_stage {inst} {
  return [expr {[dict exists $::stage_of $inst] ? [dict get $::stage_of $inst] : "none"}]
}

proc reach {inst direction} {
  upvar #0 reach_$direction memo
  if {[info exists memo($inst)]} {
    return $memo($inst)
  }
  set memo($inst) mixed
  set stages {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    if {$direction eq "loads" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      dict set stages none 1
    }
    foreach other [$net getITerms] {
      if {$direction eq "loads" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
      set other_inst [$other getInst]
      if {[is_sequential [$other_inst getMaster]]} {
        dict set stages [cell_stage $other_inst] 1
      } else {
        dict set stages [reach $other_inst $direction] 1
      }
      if {[dict size $stages] > 1} break
    }
    if {[dict size $stages] > 1} break
  }
  set memo($inst) [expr {[dict size $stages] == 1 ? [lindex [dict keys $stages] 0] : "mixed"}]
  return $memo($inst)
}

set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_sequential $master] || [$inst isFixed] || [$master getType] ne "CORE"} continue
  set stage [reach $inst loads]
  if {$stage in {none mixed}} {
    set stage [reach $inst drivers]
  }
  if {$stage ni {none mixed}} {
    dict set ::stage_of $inst $stage
    incr logic
  }
}
array unset ::reach_loads
array unset ::reach_drivers

dict for {inst region} $::stage_of {
  $region addInst $inst
}

puts "place_regions: [expr {[dict size $::stage_of] - $logic}] registers and $logic logic cells\
      in [llength [$block getRegions]] regions"
