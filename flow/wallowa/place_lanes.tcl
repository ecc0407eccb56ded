# -----------------------------------------------------------------------------
# place_lanes.tcl
# Planned drivers and repeaters of the return lanes
# -----------------------------------------------------------------------------
# Sourced by place_global.tcl once the regions are gone. Repair spaces small
# repeaters along a lane hop for a straight wire, and legalizing leaves them
# in the return channel, so each segment climbs from the channel to M6 and
# back. Each hop is therefore driven by one strong buffer beside its register,
# with repeaters where it is long: in the upper row's pin channels for a hop
# of the return channel or a hop up to an engine, and along the hop for one
# inside the hub channel. Hop nets and their cells are dont_touch, so that
# later repairs neither buffer nor shrink them.
source $::env(DESIGN_DIR)/geometry.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   $layout::dbu

set hop_registers {^u_group\d\.u_crossbar\.launch_data|^u_return\d_lane\d\.ret_data}
set driver_master   [$db findMaster $::env(LANE_DRIVER)]
set inverter_master [$db findMaster $::env(LANE_INVERTER)]
set small_inverter  [$db findMaster INVx2_ASAP7_75t_R]

# A sink this close to its register stays on the register's own net.
set local_reach [expr {20 * $dbu}]

proc signal_pins {inst} {
  set input  ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

proc distance {iterm x y} {
  lassign [$iterm getAvgXY] found sink_x sink_y
  return [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
}

# Polarity comes from the library, since repair also uses clock inverters
# (CKINVDC) whose names do not start with INV.
proc is_inverter {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell eq ""} {
    error "place_lanes: no library cell for [$master getName]"
  }
  return [get_property $cell is_inverter]
}

# A new cell at a point, fed from one net and driving a new one
proc add_cell {master name x y input_net {planned 1}} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lassign [signal_pins $inst] input output
  $input connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $output connect $net
  if {$planned} {
    lappend ::lane_cells $inst
  }
  return $net
}

# -----------------------------------------------------------------------------
# Repeater slots
# -----------------------------------------------------------------------------
# The gaps between the macros of each row: the pin channel of each pair and
# the channels between groups.
proc row_gaps {row_y} {
  set block [ord::get_db_block]
  set dbu   $layout::dbu
  set macros {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && abs([$box yMin] - round($row_y * $dbu)) < $dbu
        && [$box yMax] <= round(($row_y + $layout::sram_h) * $dbu) + $dbu} {
      lappend macros [list [$box xMin] [$box xMax]]
    }
  }
  set gaps {}
  set previous_end [[$block getCoreArea] xMin]
  foreach macro [lsort -integer -index 0 $macros] {
    lassign $macro x0 x1
    if {$x0 - $previous_end > 3 * $dbu} {
      lappend gaps [list [expr {$previous_end + $dbu}] [expr {$x0 - $dbu}]]
    }
    set previous_end $x1
  }
  if {![llength $gaps]} {
    error "place_lanes: no gaps between the macros of the row at $row_y um"
  }
  return $gaps
}

set ::lane_gaps(upper) [row_gaps $layout::upper_y]
set ::lane_gaps(lower) [row_gaps $layout::lower_y]
set ::lane_gap_use {}

# The slot for a repeater at (x, y) of a hop. It takes the gap nearest to x,
# within 30 um, that holds the fewest. A hop of the return channel puts its
# repeaters in the upper row and a hop along the hub channel in the lower
# row, each at its hop's depth below the channel's edge: successive hops go
# 2.43 um deeper, down to LANE_REPEATER_DEPTH um into the row, so that the
# lanes spread over the row's M6 instead of crowding the channel's edge, and
# the wire between two repeaters of one hop stays level. Successive
# repeaters in a gap step 1.35 um across, which leaves the legalizer little
# to move. A hop up to an engine keeps the height asked for, and one in the
# south strip stands where it is asked for.
proc repeater_slot {x y kind depth} {
  set dbu $layout::dbu
  if {$kind eq "south"} {
    return [list [expr {round($x)}] [expr {round($y)}]]
  }
  set row [expr {$kind eq "hub" ? "lower" : "upper"}]
  set best ""
  set best_cost 1e30
  foreach gap $::lane_gaps($row) {
    lassign $gap x0 x1
    set used   [expr {[dict exists $::lane_gap_use $row,$x0] ? [dict get $::lane_gap_use $row,$x0] : 0}]
    set offset [expr {abs(($x0 + $x1) / 2 - $x)}]
    set cost   [expr {$offset + 0.5 * $dbu * $used}]
    if {($offset < 30 * $dbu || $best eq "") && $cost < $best_cost} {
      set best      $gap
      set best_cost $cost
    }
  }
  lassign $best x0 x1
  dict incr ::lane_gap_use $row,$x0
  set count  [dict get $::lane_gap_use $row,$x0]
  set slot_x [expr {$x0 + ($count * 1350) % max(1, $x1 - $x0 - 1400)}]
  switch $kind {
    return  { set y [expr {($layout::return_y - $depth) * $dbu}] }
    hub     { set y [expr {($layout::hub_y - $depth) * $dbu}] }
  }
  return [list $slot_x [expr {round($y)}]]
}

# The repeater slots of one hop from (x, y) to its sink. A slot sits in a
# macro gap, up to LANE_REPEATER_DEPTH um into the row, so the wire of a
# segment runs across to the gap and down into it: its planned length is the
# Manhattan distance from the cell before it, not the share of the hop's own
# reach. The hop starts with one repeater every LANE_SEGMENT um of reach and
# takes one more at a time until no planned segment is longer than
# LANE_SEGMENT, at most LANE_EXTRA_STAGES more. A hop that still has a longer
# segment tries again at half its depth, and one that has it at the
# channel's edge is an error, since its slew would miss the limit.
proc repeater_slots {x y sink_x sink_y reach kind} {
  set dbu     $layout::dbu
  set segment [expr {$::env(LANE_SEGMENT) * $dbu}]
  set first   [expr {int(ceil(double($reach) / $segment))}]
  set use     $::lane_gap_use
  set depth   [expr {3 + fmod([incr ::lane_hop_serial] * 2.43, $::env(LANE_REPEATER_DEPTH))}]
  while 1 {
    for {set stages $first} {$stages <= $first + $::env(LANE_EXTRA_STAGES)} {incr stages} {
      set ::lane_gap_use $use
      set slots   {}
      set longest 0
      set last_x  $x
      set last_y  $y
      for {set stage 1} {$stage < $stages} {incr stage} {
        set slot [repeater_slot [expr {$x + ($sink_x - $x) * double($stage) / $stages}] \
                    [expr {$y + ($sink_y - $y) * double($stage) / $stages}] $kind $depth]
        lassign $slot slot_x slot_y
        set longest [expr {max($longest, abs($slot_x - $last_x) + abs($slot_y - $last_y))}]
        lappend slots $slot
        set last_x $slot_x
        set last_y $slot_y
      }
      set longest [expr {max($longest, abs($sink_x - $last_x) + abs($sink_y - $last_y))}]
      if {$longest <= $segment} {
        incr ::lane_extra_stages [expr {$stages - $first}]
        return $slots
      }
    }
    if {$depth <= 3} break
    set depth [expr {max(3, $depth / 2)}]
    incr ::lane_shallower
  }
  error [format "place_lanes: a %s hop of %.1f um from (%.1f, %.1f) keeps a segment of %.1f um\
    with %d repeaters" $kind [expr {$reach / double($dbu)}] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [expr {$longest / double($dbu)}] [expr {$stages - 2}]]
}

# The kind of a hop from the heights of its two ends
proc hop_kind {y sink_y} {
  set dbu $layout::dbu
  if {$y < $layout::lower_y * $dbu && $sink_y < $layout::lower_y * $dbu} {
    return south
  }
  if {$y < $layout::upper_y * $dbu && $sink_y < $layout::upper_y * $dbu} {
    return hub
  }
  if {$y >= $layout::return_y * $dbu && $sink_y >= $layout::return_y * $dbu} {
    return return
  }
  return rising
}

# -----------------------------------------------------------------------------
# Hops
# -----------------------------------------------------------------------------
set ::lane_nets  {}
set ::lane_cells {}
set ::lane_extra_stages 0
set ::lane_hop_serial   0
set ::lane_shallower    0
set hops     0
set removed  0
set drivers  0
set inserted 0

set registers {}
foreach inst [$block getInsts] {
  if {[regexp $hop_registers [$inst getName]]} {
    lappend registers $inst
  }
}

foreach inst $registers {
  lassign [signal_pins $inst] unused output
  set root [$output getNet]
  if {$root eq "NULL"} continue
  lassign [$output getAvgXY] found x y

  # Sinks behind the repeaters that synthesis or repair left, with the
  # number of inversions on the way to each
  set sinks     {}
  set repeaters {}
  set inner     {}
  set stack     [list [list $root 0]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net inversions
    set stack [lrange $stack 0 end-1]
    if {$net ne $root && [llength [$net getBTerms]]} {
      set sinks {}
      break
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      if {[is_repeater [$sink getMaster]]} {
        lappend repeaters $sink
        lassign [signal_pins $sink] unused next
        lappend inner [$next getNet]
        set inverting [is_inverter [$sink getMaster]]
        lappend stack [list [$next getNet] [expr {$inversions ^ $inverting}]]
      } else {
        lappend sinks [list $iterm $inversions]
      }
    }
  }
  if {![llength $sinks] || [llength $sinks] > 6} continue

  set far 0
  foreach entry $sinks {
    if {[distance [lindex $entry 0] $x $y] > $local_reach} {
      set far 1
    }
  }
  if {!$far} continue

  incr hops
  foreach entry $sinks {
    [lindex $entry 0] disconnect
  }
  foreach repeater $repeaters {
    odb::dbInst_destroy $repeater
    incr removed
  }
  foreach net $inner {
    odb::dbNet_destroy $net
  }

  # Local sinks and scan inputs keep the register's net, through a small
  # inverter where the polarity asks for one, and repair buffers a far scan
  # input as any other wire. Each other far sink gets a driver and a chain of
  # repeaters, one every LANE_SEGMENT um.
  set cell_x [expr {$x - $x % [$driver_master getWidth]}]
  set cell_y $y
  foreach entry $sinks {
    lassign $entry iterm inversions
    set name lane[incr ::lane_serial]
    set reach [distance $iterm $x $y]
    if {$reach <= $local_reach || [[$iterm getMTerm] getName] eq "SI"} {
      if {$inversions} {
        $iterm connect [add_cell $small_inverter $name $cell_x $cell_y $root 0]
      } else {
        $iterm connect $root
      }
      continue
    }

    set net [add_cell [expr {$inversions ? $inverter_master : $driver_master}] $name $cell_x $cell_y $root]
    lappend ::lane_nets $net
    incr drivers
    lassign [$iterm getAvgXY] found sink_x sink_y
    set slots [repeater_slots $cell_x $cell_y $sink_x $sink_y $reach [hop_kind $y $sink_y]]
    set stage 0
    foreach slot $slots {
      lassign $slot slot_x slot_y
      set net [add_cell $driver_master ${name}_[incr stage] $slot_x $slot_y $net]
      lappend ::lane_nets $net
      incr inserted
    }
    $iterm connect $net
  }
}

set_dont_touch [lmap net $::lane_nets {$net getName}]
set_dont_touch [lmap inst $::lane_cells {$inst getName}]

puts "place_lanes: $hops hops, $removed repeaters removed, $drivers drivers,\
      $inserted repeaters, $::lane_extra_stages of them for the way into the rows,\
      $::lane_shallower hops raised nearer the channel"
