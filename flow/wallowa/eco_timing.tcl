# -----------------------------------------------------------------------------
# eco_timing.tcl
# Port clocks, lane slew, setup sizing and functional hold ECO on the routed top
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------
set corners {}
foreach corner {slow typical fast} {
  if {[info exists ::env([string toupper $corner]_LIB_FILES)]} {
    lappend corners $corner
  }
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_SOURCE_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# The parasitics are OpenROAD's extraction of the final DEF. Loads set by the
# SDC are timed right only once the parasitics are read again after it.
proc read_parasitics {corners} {
  foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

read_parasitics $corners
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_parasitics $corners

set report    [open $::env(ECO_REPORT) w]
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set ::touched {}
set new_cells {}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

proc worst {values} {
  return [tcl::mathfunc::min {*}$values]
}

proc path_slack {paths} {
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e30}]
}

proc hold_slacks {pin} {
  global corners
  return [lmap corner $corners {
    path_slack [find_timing_paths -path_delay min -scene $corner -to $pin] }]
}

proc setup_slack {pin} {
  return [path_slack [find_timing_paths -path_delay max -scene slow -to $pin]]
}

proc clock_mid {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text match early late]} {
    error "eco_timing: no clock arrival at [get_full_name $pin], $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Incremental routing starts before the first change.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Repair after placement can take out the buffer of an input port, which then
# drives logic straight from its pin. Each such load gets the port buffer
# again, beside the pin.
set port_buffer [lindex [get_lib_cells */$::env(PORT_BUFFER_CELL)] 0]
set buffered 0
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[llength [get_clocks -quiet $name]]} continue
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set cell   [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
    lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  if {![llength $loads]} continue
  set box  [$bterm getBBox]
  set inst [insert_buffer -buffer_cell $port_buffer -load_pins [get_pins $loads] \
              -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
              -buffer_name eco_port_in -net_name eco_port_in_net]
  set db_inst [sta::sta_to_db_inst $inst]
  lappend new_cells $db_inst
  foreach iterm [$db_inst getITerms] {
    touch [$iterm getNet]
  }
  incr buffered
}
puts $report "Input ports given their buffer again: $buffered\n"

# -----------------------------------------------------------------------------
# Hop lengths
# -----------------------------------------------------------------------------
# Stations are at most 500 um apart on M6 and M7 (specification, section
# Stations), measured as the bus-length check measures them: between the
# centres of the two registers of a hop. ECO_HOPS lists pairs of register
# names, sink first. Each sink register of a pair whose source register of the
# pair stands more than ECO_HOP_LIMIT um away moves straight toward it, first
# along x and then along y, by the excess. The limit stays a few um inside the
# bus table's so that legalization cannot take it back over.
# Database names keep the netlist's escapes, which the patterns leave out.
proc register_match {pattern name} {
  set name [string map {\\ ""} $name]
  set glob [string map {[ \\[ ] \\]} $pattern]
  foreach tail {{\[*} {.*} {$*}} {
    if {[string match $glob$tail $name]} {
      return 1
    }
  }
  return 0
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set hop_limit [expr {$::env(ECO_HOP_LIMIT) * $dbu}]
set hop_pairs $::env(ECO_HOPS)
puts $report [format "Hop lengths (limit %s um)" $::env(ECO_HOP_LIMIT)]
set hop_moved 0
foreach {sink_pattern source_pattern} $hop_pairs {
  regexp {^[^*?]*} $sink_pattern sink_prefix
  set sinks {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first $sink_prefix $name] != 0} continue
    if {[register_match $sink_pattern $name]} {
      lappend sinks $inst
    }
  }
  if {![llength $sinks]} {
    error "eco_timing: no register matches $sink_pattern"
  }
  foreach inst $sinks {
    set data [get_pins -quiet [$inst getName]/D]
    if {![llength $data]} continue
    lassign [inst_center $inst] x y
    set far ""
    set worst 0
    foreach start [get_fanin -to $data -startpoints_only -flat] {
      if {[catch {sta::sta_to_db_inst [get_property $start instance]} source]} continue
      if {![register_match $source_pattern [$source getName]]} continue
      lassign [inst_center $source] sx sy
      set length [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$length > $worst} {
        set worst $length
        set far   $source
      }
    }
    if {$far eq "" || $worst <= $hop_limit} continue
    lassign [inst_center $far] sx sy
    set excess [expr {$worst - $hop_limit}]
    set step_x [expr {min($excess, abs($sx - $x))}]
    set step_y [expr {min($excess - $step_x, abs($sy - $y))}]
    set dx [expr {round($step_x) * ($sx > $x ? 1 : -1)}]
    set dy [expr {round($step_y) * ($sy > $y ? 1 : -1)}]
    lassign [$inst getLocation] ox oy
    $inst setLocation [expr {$ox + $dx}] [expr {$oy + $dy}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    puts $report [format "  %-44s from %-44s %6.1f um, moved %5.1f %5.1f um" \
                    [string map {\\ ""} [$inst getName]] [string map {\\ ""} [$far getName]] \
                    [expr {$worst / $dbu}] [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
    incr hop_moved
  }
}
puts $report "  $hop_moved registers moved\n"

# -----------------------------------------------------------------------------
# Port register clocks
# -----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, at each
# corner. Input port registers that the tree clocks more than ECO_PORT_SPREAD
# ps ahead of the mean at the slow corner are split off their leaf by one
# clock buffer, of the size that brings them nearest the mean without putting
# them more than ECO_PORT_SPREAD ps after it at the fast corner. A leaf whose
# port registers are more than ECO_PORT_LATE ps after the mean at the slow
# corner gets the leaf buffer size that brings them nearest the mean.
set spread $::env(ECO_PORT_SPREAD)
set mean   {}
foreach corner {slow fast} {
  dict set mean $corner [mean_clock_arrival clk $corner]
}

set port_pins {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -scene slow \
                -group_path_count 1000000 -endpoint_path_count 1] {
  set cell [get_property [get_property $path endpoint] instance]
  if {[string match ICG* [get_property [get_property $cell liberty_cell] name]]} continue
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      set iterm [sta::sta_to_db_pin $pin]
      if {![[[$iterm getInst] getMaster] isBlock]} {
        dict set port_pins [[$iterm getNet] getName] [get_full_name $pin] 1
      }
    }
  }
}

proc group_mid {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_mid [get_pins $pin] $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

puts $report "Port register clocks (mean at slow [format %.1f [dict get $mean slow]],\
              fast [format %.1f [dict get $mean fast]] ps)"
puts $report [format "  %-34s %5s %-22s %15s %15s" "leaf net" pins cell "before (s f)" "after (s f)"]
set clock_cells [lreverse $::env(CTS_BUF_LIST)]
set split 0
# The farthest of the corners' mid arrivals from their means
proc mean_miss {mids} {
  global mean
  return [expr {max(abs([lindex $mids 0] - [dict get $mean slow]), abs([lindex $mids 1] - [dict get $mean fast]))}]
}

set late_limit $::env(ECO_PORT_LATE)
set resized 0
dict for {net_name pins} $port_pins {
  set pins [dict keys $pins]
  set before [lmap corner {slow fast} { group_mid $pins $corner }]

  # A leaf whose port registers the tree clocks more than ECO_PORT_LATE ps
  # after the mean at the slow corner, such as one whose buffer stands far
  # from the net that drives it, gets the size of leaf buffer that brings them
  # nearest the mean at both corners.
  if {[lindex $before 0] > [dict get $mean slow] + $late_limit} {
    set leaf_buffer ""
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_buffer [get_cells [[$iterm getInst] getName]]
      }
    }
    if {$leaf_buffer eq ""} continue
    set old_cell  [get_property [get_property $leaf_buffer liberty_cell] name]
    set best      $old_cell
    set best_miss [mean_miss $before]
    foreach cell $clock_cells {
      replace_cell $leaf_buffer [lindex [get_lib_cells */$cell] 0]
      set miss [mean_miss [lmap corner {slow fast} { group_mid $pins $corner }]]
      if {$miss < $best_miss} {
        set best      $cell
        set best_miss $miss
      }
    }
    replace_cell $leaf_buffer [lindex [get_lib_cells */$best] 0]
    if {$best eq $old_cell} continue
    set after [lmap corner {slow fast} { group_mid $pins $corner }]
    puts $report [format "  %-34s %5d %-22s %7.1f %7.1f %7.1f %7.1f" $net_name [llength $pins] \
                    "$old_cell to $best" {*}$before {*}$after]
    set db_inst [sta::sta_to_db_inst $leaf_buffer]
    lappend new_cells $db_inst
    foreach iterm [$db_inst getITerms] {
      touch [$iterm getNet]
    }
    incr resized
    continue
  }
  if {[lindex $before 0] >= [dict get $mean slow] - $spread} continue
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / double($dbu)}] \
                     [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / double($dbu)}]]
  set inst [insert_buffer -buffer_cell [lindex $clock_cells 0] -load_pins [get_pins $pins] \
              -location $location -buffer_name eco_port_clk -net_name eco_port_clknet]
  set best      ""
  set best_miss [expr {[dict get $mean slow] - [lindex $before 0]}]
  foreach cell $clock_cells {
    replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    set slow_mid [group_mid $pins slow]
    set fast_mid [group_mid $pins fast]
    set miss [expr {abs([dict get $mean slow] - $slow_mid)}]
    if {$fast_mid <= [dict get $mean fast] + $spread && $miss < $best_miss} {
      set best      $cell
      set best_miss $miss
    }
  }
  if {$best eq ""} {
    remove_buffers [list $inst]
    continue
  }
  replace_cell $inst [lindex [get_lib_cells */$best] 0]
  set after [lmap corner {slow fast} { group_mid $pins $corner }]
  puts $report [format "  %-34s %5d %-22s %7.1f %7.1f %7.1f %7.1f" $net_name [llength $pins] $best \
                  {*}$before {*}$after]
  set db_inst [sta::sta_to_db_inst $inst]
  lappend new_cells $db_inst
  foreach iterm [$db_inst getITerms] {
    touch [$iterm getNet]
  }
  incr split
}
puts $report "  $split leaf nets split, $resized leaf buffers resized\n"

# -----------------------------------------------------------------------------
# Hold buffers on port paths
# -----------------------------------------------------------------------------
# Hold repair before routing counted from a reference register picked on
# estimated parasitics, and padded port paths that the routed clock no longer
# needs padded. A hold buffer on an input port path that misses setup, or on
# any output port path, is taken out where every hold path through it keeps
# ECO_HOLD_MARGIN at every corner without it. The output paths from the
# engines' pixel registers carried up to five such buffers with over 100 ps of
# hold to spare at the fast corner.
set margin $::env(ECO_HOLD_MARGIN)

proc through_delay {inst corner} {
  set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
  set paths [find_timing_paths -path_delay min -scene $corner -through $output]
  if {![llength $paths]} {
    return [list 1e30 0.0]
  }
  set path   [lindex $paths 0]
  set arrive {}
  foreach point [get_property $path points] {
    dict set arrive [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  set delay [expr {[dict get $arrive [get_full_name $output]] - [dict get $arrive [get_full_name $input]]}]
  return [list [get_property $path slack] $delay]
}

set candidates {}
set port_paths [concat \
  [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -scene slow \
     -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] \
  [find_timing_paths -to [all_outputs] -path_delay max -scene slow \
     -group_path_count 1000000 -endpoint_path_count 1]]
foreach path $port_paths {
  foreach point [get_property $path points] {
    set pin  [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [get_property $pin instance]
    if {[string match hold* [get_full_name $inst]] && [get_property [get_property $inst liberty_cell] is_buffer]} {
      dict set candidates [get_full_name $inst] 1
    }
  }
}

set removed 0
foreach name [dict keys $candidates] {
  set inst [get_cells $name]
  set keeps 1
  foreach corner $corners {
    lassign [through_delay $inst $corner] slack delay
    if {$slack - $delay < $margin} {
      set keeps 0
      break
    }
  }
  if {!$keeps} continue
  set db_inst [sta::sta_to_db_inst $inst]
  set nets    [lmap iterm [$db_inst getITerms] { $iterm getNet }]
  set names   [lmap net $nets { expr {$net eq "NULL" ? "" : [$net getName]} }]
  remove_buffers [list $inst]
  foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      touch $net
    }
  }
  incr removed
}
puts $report "Hold buffers on input port paths that miss setup and on output port paths:\
              [dict size $candidates], $removed taken out\n"

# -----------------------------------------------------------------------------
# Input port cones
# -----------------------------------------------------------------------------
# An input port register whose D pin gathers several ports, such as a parity
# bit of the fill port, must fit each port's hold at the fast corner and its
# setup at the slow corner in one window. A hold buffer that the flow put
# inside such a cone, or a cell at the D pin, delays every port of the cone,
# while each port needs only its own padding. The endpoints of input port
# paths under ECO_PORT_WINDOW ps of setup at the slow corner therefore lose
# the hold buffers that only input ports feed, and the delay cells below pad
# the path of each startpoint to them on its own (pad_starts). Buffers that a
# register feeds as well, such as those between a load-enable mux and its D
# pin, stay.
set window $::env(ECO_PORT_WINDOW)

# The input ports, clocks aside, whose paths reach a pin
proc cone_ports {pin} {
  set ports {}
  foreach start [get_fanin -to $pin -startpoints_only] {
    if {![get_property $start is_port]} continue
    if {[llength [get_clocks -quiet [get_full_name $start]]]} continue
    lappend ports $start
  }
  return $ports
}

# Whether only input ports, clocks aside, feed an instance. A buffer that a
# port drives directly is that port's buffer and stays.
proc ports_only {inst} {
  set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  set net   [[sta::sta_to_db_pin $input] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]]} {
    return 0
  }
  foreach start [get_fanin -to $input -startpoints_only] {
    if {![get_property $start is_port]} {
      return 0
    }
    if {[llength [get_clocks -quiet [get_full_name $start]]]} {
      return 0
    }
  }
  return 1
}

set cone_endpoints {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -scene slow \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window] {
  set pin  [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  dict set cone_endpoints [get_full_name $pin] 1
}

set cone_buffers {}
dict for {name unused} $cone_endpoints {
  set pin [get_pins $name]
  foreach port [cone_ports $pin] {
    foreach {type corner} {max slow min fast} {
      foreach path [find_timing_paths -from $port -to $pin -path_delay $type -scene $corner] {
        foreach point [get_property $path points] {
          set point_pin [get_property $point pin]
          if {[get_property $point_pin is_port]} continue
          set inst [get_property $point_pin instance]
          if {[dict exists $cone_buffers [get_full_name $inst]]} continue
          if {[string match hold* [get_full_name $inst]] && [get_property [get_property $inst liberty_cell] is_buffer]
              && [ports_only $inst]} {
            dict set cone_buffers [get_full_name $inst] 1
          }
        }
      }
    }
  }
}

set cone_nets {}
foreach name [dict keys $cone_buffers] {
  set db_inst [sta::sta_to_db_inst [get_cells $name]]
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set cone_nets [$net getName] 1
    }
  }
}
if {[dict size $cone_buffers]} {
  remove_buffers [lmap name [dict keys $cone_buffers] { get_cells $name }]
}
foreach net_name [dict keys $cone_nets] {
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    touch $net
  }
}
puts $report "Input port endpoints under [format %.0f $::env(ECO_PORT_WINDOW)] ps of setup:\
              [dict size $cone_endpoints], hold buffers taken out of their port paths:\
              [dict size $cone_buffers]\n"

# -----------------------------------------------------------------------------
# Lane slew
# -----------------------------------------------------------------------------
# The lane plan keeps each planned segment within LANE_SEGMENT um, but a
# routed segment can run longer, and its driver and repeaters are dont_touch,
# so no repair mends its slew. A lane net whose slew at any load is over
# ECO_SLEW_LIMIT ps at any corner gets one more LANE_DRIVER, midway between
# its driver and its loads, and both halves stay dont_touch.
proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set slew_limit $::env(ECO_SLEW_LIMIT)
set lane_split 0
puts $report "Lane slew (limit $slew_limit ps)"
foreach net [$block getNets] {
  set net_name [$net getName]
  if {![regexp {^lane\d+(_\d+)?_net$} $net_name]} continue
  set driver ""
  set loads  {}
  set worst  0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend loads $pin
      set worst [expr {max($worst, [pin_slew $pin])}]
    }
  }
  if {$driver eq "" || ![llength $loads] || $worst <= $slew_limit} continue
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x0 y0
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x1 [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y1 [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  unset_dont_touch [get_nets $net_name]
  set inst [insert_buffer -buffer_cell $::env(LANE_DRIVER) -load_pins $loads \
              -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
              -buffer_name eco_lane -net_name eco_lane_net]
  set db_inst [sta::sta_to_db_inst $inst]
  set nets {}
  foreach iterm [$db_inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      lappend nets [$pin_net getName]
      touch $pin_net
    }
  }
  set_dont_touch [get_nets $nets]
  set_dont_touch $inst
  lappend new_cells $db_inst
  set after [worst [lmap load $loads { expr {-[pin_slew $load]} }]]
  puts $report [format "  %-24s %3d loads %7.1f ps, split by %s (%.1f ps at the loads after)" $net_name \
                  [llength $loads] $worst [get_full_name $inst] [expr {-$after}]]
  incr lane_split
}
puts $report "  $lane_split lane nets split\n"

# -----------------------------------------------------------------------------
# Setup sizing
# -----------------------------------------------------------------------------
source $::env(DESIGN_DIR)/eco_setup.tcl

# -----------------------------------------------------------------------------
# Delay cells
# -----------------------------------------------------------------------------
# Each endpoint below ECO_HOLD_MARGIN at some corner gets a delay cell, the
# smallest of ECO_HOLD_CELLS that lifts it to the margin, and more in a chain
# where the largest is not enough. A cell that would take the slow corner's
# setup slack below zero, or below what it was, moves back along the hold
# path to a pin that the setup path does not need. The new nets are timed
# without wire here.
set cells     $::env(ECO_HOLD_CELLS)
set max_chain 3

proc delay_location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The endpoint first, then the input pins of its worst hold path from the end
# back, so that a cell can go on a short branch that the setup path does not
# share.
proc delay_sites {pin} {
  set sites [list $pin]
  set paths [find_timing_paths -path_delay min -scene fast -to $pin]
  if {![llength $paths]} {
    return $sites
  }
  set points [lreverse [get_property [lindex $paths 0] points]]
  foreach point [lrange $points 1 end] {
    set site [get_property $point pin]
    if {[get_property $site is_port] || [get_property $site direction] ne "input"} continue
    if {[get_property $site is_register_clock]} break
    lappend sites $site
  }
  return $sites
}

# Hold at an engine's input pins comes from the engine's view, and flat timing
# of both levels read it up to 3 ps worse, so those endpoints keep
# ECO_BLOCK_HOLD_MARGIN instead.
set block_margin $::env(ECO_BLOCK_HOLD_MARGIN)

proc endpoint_margin {pin} {
  global margin block_margin
  set inst [[sta::sta_to_db_pin $pin] getInst]
  return [expr {[[$inst getMaster] getName] eq "warp_engine" ? $block_margin : $margin}]
}

set endpoints {}
foreach corner $corners {
  foreach path [find_timing_paths -path_delay min -scene $corner -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max [expr {max($margin, $block_margin)}]] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    if {[get_property $path slack] >= [endpoint_margin $pin]} continue
    dict set endpoints [get_full_name $pin] 1
  }
}

# Cells on the sites of the worst hold path, each as large as setup allows
proc pad_sites {pin cells margin max_chain floor} {
  set chain  {}
  set capped 0
  while {!$capped && [worst [hold_slacks $pin]] < $margin && [llength $chain] < $max_chain} {
    set inst ""
    foreach site [delay_sites $pin] {
      set inst [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $site -location [delay_location $site] \
                  -buffer_name eco_hold -net_name eco_hold_net]
      if {[setup_slack $pin] >= $floor} break
      remove_buffers [list $inst]
      set inst ""
    }
    if {$inst eq ""} break
    set kept [lindex $cells 0]
    foreach cell [lrange $cells 1 end] {
      if {[worst [hold_slacks $pin]] >= $margin} break
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      if {[setup_slack $pin] < $floor} {
        replace_cell $inst [lindex [get_lib_cells */$kept] 0]
        set capped 1
        break
      }
      set kept $cell
    }
    lappend chain $inst
  }
  return $chain
}

# remove_buffers with an empty list takes out every buffer, the clock tree too.
proc drop_cells {insts} {
  if {[llength $insts]} {
    remove_buffers $insts
  }
}

# Cells at the endpoint until its hold reaches ECO_HOLD_FLOOR ps
set hold_floor $::env(ECO_HOLD_FLOOR)

proc pad_endpoint {pin cells count} {
  global hold_floor
  set added {}
  while {[worst [hold_slacks $pin]] < $hold_floor && [llength $added] < $count} {
    set inst [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin \
                -location [delay_location $pin] -buffer_name eco_hold -net_name eco_hold_net]
    foreach cell [lrange $cells 1 end] {
      if {[worst [hold_slacks $pin]] >= $hold_floor} break
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    }
    lappend added $inst
  }
  return $added
}

# The least setup slack at the slow corner of the paths through a pin
proc through_setup {site} {
  return [path_slack [find_timing_paths -through $site -path_delay max -scene slow]]
}

# Each startpoint of an endpoint of the port cones, port or register, that is
# below the margin gets cells on its own hold path, at pins that no other
# startpoint feeds, from its start: the first input pin after the port buffer
# or the register first. A pin inside an XOR tree, which several ports feed,
# takes no cell, so that no port spends another's setup. A site keeps the
# setup of every path through it, or what it had where that was less, and
# each cell is as large as setup allows, up to max_cells for a startpoint. A startpoint
# still under ECO_HOLD_FLOOR then gets cells up to the floor, setup given up
# on its own paths to this endpoint only: a port at its first site that leads
# to no other endpoint, a register at its last, rather than at the D pin,
# where they would delay every startpoint. The ladder leaves out the RVT
# cells, which take the longest at the slow corner for their delay at the
# fast one.
proc start_hold {start pin} {
  global corners
  return [lmap corner $corners {
    path_slack [find_timing_paths -from $start -to $pin -path_delay min -scene $corner] }]
}

proc start_sites {start pin} {
  set sites {}
  set paths [find_timing_paths -from $start -to $pin -path_delay min -scene fast]
  if {![llength $paths]} {
    return $sites
  }
  foreach point [get_property [lindex $paths 0] points] {
    set site [get_property $point pin]
    if {[get_property $site is_port] || [get_property $site direction] ne "input"} continue
    if {[get_property $site is_register_clock]} continue
    if {[get_full_name $site] eq [get_full_name $pin]} continue
    set net [[sta::sta_to_db_pin $site] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]]} continue
    set feeds [lmap feed [get_fanin -to $site -startpoints_only] { get_full_name $feed }]
    if {$feeds ne [list [get_full_name $start]]} continue
    lappend sites $site
  }
  return $sites
}

proc pad_starts {pin cells margin max_cells} {
  global hold_floor
  set cells [lsearch -all -inline -not $cells *_R]
  set added {}
  set gave  0
  foreach start [get_fanin -to $pin -startpoints_only] {
    if {[get_property $start is_port] && [llength [get_clocks -quiet [get_full_name $start]]]} continue
    if {[worst [start_hold $start $pin]] >= $margin} continue
    # The sites come from the worst hold path as it stands after each cell,
    # since a port that enters a gate at two pins has a path through each.
    set count 0
    while {[worst [start_hold $start $pin]] < $margin && $count < $max_cells} {
      set placed 0
      foreach site [start_sites $start $pin] {
        set floor [expr {min(0.0, [through_setup $site])}]
        set inst [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $site \
                    -location [delay_location $site] -buffer_name eco_hold -net_name eco_hold_net]
        if {[through_setup $site] < $floor} {
          remove_buffers [list $inst]
          continue
        }
        set kept [lindex $cells 0]
        foreach cell [lrange $cells 1 end] {
          if {[worst [start_hold $start $pin]] >= $margin} break
          replace_cell $inst [lindex [get_lib_cells */$cell] 0]
          if {[through_setup $site] < $floor} {
            replace_cell $inst [lindex [get_lib_cells */$kept] 0]
            break
          }
          set kept $cell
        }
        lappend added $inst
        set placed 1
        break
      }
      if {!$placed} break
      incr count
    }
    while {[worst [start_hold $start $pin]] < $hold_floor && $count < $max_cells} {
      set sites {}
      foreach site [start_sites $start $pin] {
        set ends [lmap end [get_fanout -from $site -endpoints_only] { get_full_name $end }]
        if {$ends eq [list [get_full_name $pin]]} {
          lappend sites $site
        }
      }
      if {![llength $sites]} break
      set site [lindex $sites [expr {[get_property $start is_port] ? 0 : "end"}]]
      set inst [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $site \
                  -location [delay_location $site] -buffer_name eco_hold -net_name eco_hold_net]
      foreach cell [lrange $cells 1 end] {
        if {[worst [start_hold $start $pin]] >= $hold_floor} break
        replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      }
      lappend added $inst
      incr count
      set gave 1
    }
  }
  return [list $added $gave]
}

puts $report [format "  %-58s %-22s %21s %21s %8s" endpoint cells "hold before ([join $corners { }])" \
                "hold after" "setup"]
set fixed   0
set unfixed {}
foreach name [dict keys $endpoints] {
  set pin    [get_pins $name]
  set before [hold_slacks $pin]
  set least  [endpoint_margin $pin]
  set floor  [expr {min(0.0, [setup_slack $pin])}]
  set gave_setup 0
  if {[dict exists $cone_endpoints $name]} {
    lassign [pad_starts $pin $cells $least [expr {2 * $max_chain}]] chain gave_setup
  } else {
    set chain [pad_sites $pin $cells $least $max_chain $floor]
  }

  # A miss that no site can take without setup is closed at the endpoint all
  # the same, to ECO_HOLD_FLOOR ps, because hold fails at every clock and
  # setup only at this one. The cells of the sites then go again where the endpoint alone
  # gives better setup, since a site cell that kept setup on its own can
  # leave the endpoint more to make up than it saved.
  if {[dict exists $cone_endpoints $name]} {
    if {[worst [hold_slacks $pin]] < $hold_floor} {
      set gave_setup 1
      lappend chain {*}[pad_endpoint $pin $cells [expr {$max_chain + 1}]]
    }
  } elseif {[worst [hold_slacks $pin]] < $hold_floor} {
    set gave_setup 1
    set sites [llength $chain]
    lappend chain {*}[pad_endpoint $pin $cells [expr {$max_chain + 1 - $sites}]]
    if {$sites} {
      set chain_setup [setup_slack $pin]
      set chain_hold  [worst [hold_slacks $pin]]
      drop_cells $chain
      set alone [pad_endpoint $pin $cells [expr {$max_chain + 1}]]
      if {[worst [hold_slacks $pin]] >= min($hold_floor, $chain_hold) && [setup_slack $pin] > $chain_setup} {
        set chain $alone
      } else {
        drop_cells $alone
        set chain [pad_sites $pin $cells $least $max_chain $floor]
        lappend chain {*}[pad_endpoint $pin $cells [expr {$max_chain + 1 - [llength $chain]}]]
      }
    }
  }
  set after [hold_slacks $pin]
  if {[worst $after] < $least} {
    lappend unfixed $name
  }
  if {![llength $chain]} continue
  set masters [lmap inst $chain { get_property [get_property $inst liberty_cell] name }]
  puts $report [format "  %-58s %-22s %21s %21s %8.1f%s" $name [join $masters ,] \
                  [join [lmap value $before { format %.1f $value }] { }] \
                  [join [lmap value $after { format %.1f $value }] { }] [setup_slack $pin] \
                  [expr {$gave_setup ? "  setup given up" : ""}]]
  foreach inst $chain {
    set db_inst [sta::sta_to_db_inst $inst]
    lappend new_cells $db_inst
    foreach iterm [$db_inst getITerms] {
      touch [$iterm getNet]
    }
  }
  incr fixed
}
puts $report "\n  [dict size $endpoints] endpoints under the margin, $fixed given delay cells,\
              [llength $unfixed] still under it"
foreach name $unfixed {
  puts $report "  under the margin: $name [join [lmap value [hold_slacks [get_pins $name]] { format %.1f $value }] { }]"
}
close $report

# -----------------------------------------------------------------------------
# Legalize new cells
# -----------------------------------------------------------------------------
# Every other cell is locked, so only the new cells move.
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Reroute touched nets
# -----------------------------------------------------------------------------
foreach net_name [dict keys $::touched] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_timing: [dict size $::touched] nets to reroute, [llength $new_cells] new cells"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

# -----------------------------------------------------------------------------
# Fill and supplies
# -----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
