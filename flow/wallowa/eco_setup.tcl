# -----------------------------------------------------------------------------
# eco_setup.tcl
# Setup sizing on the routed top
# -----------------------------------------------------------------------------
# Sourced by eco_timing.tcl, on the extracted parasitics of the final DEF,
# once the port registers have their clocks and the port paths their hold
# buffers, and before the delay cells, so that hold repair sees the sized
# paths.
#
# Repair before routing sized the data paths on estimated wires, and the
# routed ones are longer: the worst paths end in chains of small inverters
# that drive 15 to 35 fF. Each endpoint under ECO_SETUP_MARGIN ps at the slow
# corner, worst first, has the cells of its worst path tried from the end
# back in every stronger size and faster threshold voltage of the same
# function that the flow may use. A cell keeps the master that gives its
# endpoint the most slack, where
#   - every other load of each net that drives the cell keeps its slack, or
#     ECO_SETUP_MARGIN where it had more, since the larger input loads those
#     nets more;
#   - the hold slack through the cell keeps ECO_HOLD_MARGIN at every corner,
#     or what it had where that was less.
# New masters are timed on the old wires. Sized cells join the ECO's new
# cells, so that they are legalized and their nets routed again.
set setup_margin  $::env(ECO_SETUP_MARGIN)
set setup_hold    $::env(ECO_HOLD_MARGIN)
set setup_passes  $::env(ECO_SETUP_PASSES)
set setup_vt_rank {R 0 L 1 SL 2}

# A master's function, size and threshold voltage from its name
proc master_parts {name} {
  if {![regexp {^(.+?)x(\d+(?:p\d+)?)(f?)_ASAP7_75t_(R|L|SL)$} $name match base size fast vt]} {
    return {}
  }
  return [list $base [expr {[string map {p .} $size] + ($fast eq "f" ? 0.01 : 0.0)}] $vt]
}

proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc signal_pin_names {cell} {
  return [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_property $pin name }]]
}

# Masters of each function at the slow corner that the flow may use
set setup_family {}
foreach cell [get_lib_cells */*] {
  set name [get_property $cell name]
  set parts [master_parts $name]
  if {![llength $parts] || [dont_use $name]} continue
  lassign $parts base size vt
  dict set setup_family $base $name [list $size [dict get $setup_vt_rank $vt] [signal_pin_names $cell]]
}

# The stronger or faster masters of a cell's function, with its own pins
proc stronger_masters {cell_name} {
  global setup_family setup_vt_rank
  set parts [master_parts $cell_name]
  if {![llength $parts]} {
    return {}
  }
  lassign $parts base size vt
  if {![dict exists $setup_family $base]} {
    return {}
  }
  set rank [dict get $setup_vt_rank $vt]
  set pins [signal_pin_names [lindex [get_lib_cells */$cell_name] 0]]
  set masters {}
  dict for {name entry} [dict get $setup_family $base] {
    lassign $entry other_size other_rank other_pins
    if {$name eq $cell_name || $other_pins ne $pins} continue
    if {$other_size >= $size && $other_rank >= $rank} {
      lappend masters $name
    }
  }
  return $masters
}

proc pin_slack {pin kind} {
  set value [get_property $pin $kind]
  return [expr {$value eq "" || $value eq "INF" ? 1e30 : $value}]
}

# The other loads of each net into the cell, and what each must keep
proc side_loads {inst} {
  set loads {}
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_full_name $load] eq [get_full_name $input]} continue
      set slack [pin_slack $load slack_max]
      dict set loads [get_full_name $load] [expr {min($slack, $::setup_margin)}]
    }
  }
  return $loads
}

proc hold_floor {inst} {
  set floor 1e30
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    set floor [expr {min($floor, [pin_slack $output slack_min])}]
  }
  return [expr {min($floor, $::setup_hold)}]
}

proc keeps_sides {inst loads floor} {
  dict for {name least} $loads {
    if {[pin_slack [get_pins $name] slack_max] < $least - 0.05} {
      return 0
    }
  }
  return [expr {[hold_floor $inst] >= $floor - 0.05}]
}

proc sizable {inst} {
  set db_inst [sta::sta_to_db_inst $inst]
  if {[$db_inst isDoNotTouch] || [[$db_inst getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$db_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# The cells of an endpoint's worst path at the slow corner, from the end back
proc path_cells {pin} {
  set paths [find_timing_paths -path_delay max -scene slow -to $pin]
  if {![llength $paths]} {
    return {}
  }
  set cells {}
  foreach point [lreverse [get_property [lindex $paths 0] points]] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} continue
    set inst [get_property $point_pin instance]
    if {[sizable $inst]} {
      lappend cells [get_full_name $inst]
    }
  }
  return $cells
}

set setup_sized {}
puts $report "Setup sizing (margin $setup_margin ps at the slow corner)"
puts $report [format "  %-58s %8s %8s %s" endpoint before after "cells sized"]
for {set pass 1} {$pass <= $setup_passes} {incr pass} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -scene slow -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $setup_margin] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    lappend endpoints [get_full_name $pin]
  }
  set changed 0
  foreach name $endpoints {
    set pin    [get_pins $name]
    set before [setup_slack $pin]
    if {$before >= $setup_margin} continue
    set sized {}
    foreach inst_name [path_cells $pin] {
      set inst   [get_cells $inst_name]
      set master [get_property [get_property $inst liberty_cell] name]
      set loads  [side_loads $inst]
      set floor  [hold_floor $inst]
      set best   $master
      set most   [setup_slack $pin]
      foreach candidate [stronger_masters $master] {
        replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
        set slack [setup_slack $pin]
        if {$slack > $most + 0.5 && [keeps_sides $inst $loads $floor]} {
          set best $candidate
          set most $slack
        }
      }
      replace_cell $inst [lindex [get_lib_cells */$best] 0]
      if {$best ne $master} {
        lappend sized "$inst_name:$best"
        dict set setup_sized $inst_name 1
        incr changed
      }
      if {$most >= $setup_margin} break
    }
    if {[llength $sized]} {
      puts $report [format "  %-58s %8.1f %8.1f %s" $name $before [setup_slack $pin] [join $sized { }]]
    }
  }
  puts $report "  pass $pass: [llength $endpoints] endpoints under the margin, $changed cells sized"
  if {!$changed} break
}

foreach inst_name [dict keys $setup_sized] {
  set db_inst [sta::sta_to_db_inst [get_cells $inst_name]]
  lappend new_cells $db_inst
  foreach iterm [$db_inst getITerms] {
    touch [$iterm getNet]
  }
}
puts $report "  [dict size $setup_sized] cells sized\n"
