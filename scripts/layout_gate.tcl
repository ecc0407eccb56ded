# -----------------------------------------------------------------------------
# layout_gate.tcl
# Routed database checks against the open-item list
# -----------------------------------------------------------------------------
set level    $::env(GATE_LEVEL)
set examples 3
set counts   {}
set faults   {}

proc gate_line {item count detail} {
  global counts
  dict set counts $item $count
  puts [format "GATE %-13s %5s  %s" $item $count $detail]
}

proc some_of {names} {
  global examples
  set shown [lrange $names 0 [expr {$examples - 1}]]
  if {[llength $names] > $examples} {
    lappend shown "and [expr {[llength $names] - $examples}] more"
  }
  return [join $shown ", "]
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

# -----------------------------------------------------------------------------
# Open items and gates
# -----------------------------------------------------------------------------
# A listed miss passes only within its rows of the gates file: a floor (min)
# or a ceiling (max) at the recorded figure and its margin, which is in the
# figure's unit or, with %, a share of the recorded figure.
set pending {}
foreach line [read_lines $::env(GATE_PENDING)] {
  set key [lindex [regexp -inline {^\S+} $line] 0]
  if {$key ne "" && ![string match #* $key]} {
    dict set pending $key 1
  }
}

set gates {}
foreach line [read_lines $::env(GATE_FIGURES)] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(\S+)\s+(\S+)\s+(min|max)\s+(-?[\d.]+)\s+([\d.]+)(%?)(\s|$)} $line -> \
          key figure bound recorded margin percent]} {
    error "layout_gate: unreadable row of $::env(GATE_FIGURES): $line"
  }
  if {$percent ne ""} {
    set margin [expr {abs($recorded) * $margin / 100.0}]
  }
  set limit [expr {$bound eq "min" ? $recorded - $margin : $recorded + $margin}]
  dict set gates $key $figure [list $bound $recorded $limit]
}

# -----------------------------------------------------------------------------
# Router and final reports
# -----------------------------------------------------------------------------
# Both are read before the database, so that a missing or unreadable report
# ends the gate at once as one that could not run.
set kinds {}
foreach drc_file $::env(GATE_DRC_REPORTS) {
  if {![file exists $drc_file]} {
    error "layout_gate: router report $drc_file is missing"
  }
  foreach line [read_lines $drc_file] {
    if {[regexp {^violation type:\s*(.*\S)} $line -> kind]} {
      dict incr kinds $kind
    } elseif {![regexp {^\s*(srcs:|bbox|$)} $line]} {
      error "layout_gate: unparsed line of $drc_file: $line"
    }
  }
}

# Each negative worst slack comes with the total of its row in the table.
set required {setup_wns_slow setup_wns_fast hold_wns_slow hold_wns_fast}
set slacks   {}
foreach report $::env(GATE_FINAL_REPORTS) {
  if {![file exists $report]} {
    error "layout_gate: final report $report is missing"
  }
  set totals {}
  set worst  {}
  foreach line [read_lines $report] {
    if {[regexp {^\s+(setup|hold)\s+(\w+)\s+\S+\s+(\S+)\s+\d+\s+\d+\s*$} $line -> check corner tns]} {
      dict set totals ${check}_tns_$corner $tns
    }
    if {![regexp {^((?:setup|hold)_wns_\w+)\s+(\S+)\s*$} $line -> name value]} continue
    if {![string is double -strict $value]} {
      error "layout_gate: unparsed line of $report: $line"
    }
    dict set worst $name $value
  }
  foreach name $required {
    if {![dict exists $worst $name]} {
      error "layout_gate: $name is missing from $report"
    }
  }
  dict for {name value} $worst {
    lappend slacks [list $name $value $report]
    if {$value >= 0} continue
    set total [string map {_wns_ _tns_} $name]
    if {![dict exists $totals $total] || ![string is double -strict [dict get $totals $total]]} {
      error "layout_gate: no total slack beside $name in $report"
    }
    lappend slacks [list $total [dict get $totals $total] $report]
  }
}

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------
define_corners slow
foreach lib $::env(GATE_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $::env(GATE_ODB)
set block [ord::get_db_block]

# Query warnings are caught while the constraints are read. Parasitics are not
# read, because whether an endpoint is timed does not depend on them.
set ::clock_tree_built 1
with_output_to_variable sdc_text { read_sdc $::env(GATE_SDC) }
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set endpoints {}
set listed    0
set stated    0
foreach line [split $text \n] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> stated]} {
    set listed 1
  } elseif {$listed && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend endpoints $name
  } elseif {[string trim $line] ne ""} {
    error "layout_gate: unparsed line of check_setup: $line"
  }
}
if {[llength $endpoints] != $stated} {
  error "layout_gate: check_setup states $stated unconstrained endpoints and lists [llength $endpoints]"
}

# Ports go first in the detail.
set ports {}
set pins  {}
foreach name $endpoints {
  if {[string first / $name] < 0} {
    lappend ports $name
  } else {
    lappend pins $name
  }
}
set endpoints [concat $ports $pins]
gate_line unconstrained [llength $endpoints] \
  [expr {[llength $endpoints] ? [some_of $endpoints] : "every endpoint has a check"}]

# -----------------------------------------------------------------------------
# Unmatched queries
# -----------------------------------------------------------------------------
set queries {}
foreach line [split $sdc_text \n] {
  if {[regexp {\[WARNING STA-\d+\] (\w+) '([^']*)' not found} $line -> kind pattern]} {
    lappend queries "$kind $pattern"
  }
}
gate_line unmatched [llength $queries] \
  [expr {[llength $queries] ? [some_of $queries] : "every query of [file tail $::env(GATE_SDC)] matches"}]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# A macro must be fixed, inside the core, clear of the other macros, and
# every signal pin shape must hold a track of its layer, so that the router
# can reach it.
proc track_within {block layer low high} {
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return 1
  }
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set patterns [expr {$horizontal ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  for {set index 0} {$index < $patterns} {incr index} {
    lassign [expr {$horizontal ? [$grid getGridPatternY $index] : [$grid getGridPatternX $index]}] \
      origin count step
    set track [expr {max(0, ($low - $origin + $step - 1) / $step)}]
    if {$track < $count && $origin + $track * $step <= $high} {
      return 1
    }
  }
  return 0
}

proc pins_off_track {block inst} {
  set transform [$inst getTransform]
  set off 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set rect [$shape getBox]
        $transform apply $rect
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set inside [track_within $block $layer [$rect yMin] [$rect yMax]]
        } else {
          set inside [track_within $block $layer [$rect xMin] [$rect xMax]]
        }
        if {!$inside} {
          incr off
        }
      }
    }
  }
  return $off
}

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set faulty {}
foreach inst $macros {
  set name   [$inst getName]
  set box    [$inst getBBox]
  set reasons {}
  if {![$inst isFixed]} {
    lappend reasons [string tolower [$inst getPlacementStatus]]
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend reasons "off the core"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend reasons "over [$other getName]"
    }
  }
  set off [pins_off_track $block $inst]
  if {$off} {
    lappend reasons "$off pin shapes off track"
  }
  if {[llength $reasons]} {
    lappend faulty "$name ([join $reasons {; }])"
  }
}
gate_line macros [llength $faulty] \
  [expr {[llength $faulty] ? [some_of $faulty] : "[llength $macros] fixed, inside the core, apart and on track"}]

# -----------------------------------------------------------------------------
# Supply pins
# -----------------------------------------------------------------------------
# Each instance's supply pins must be on a supply net of their own kind, and
# the grid of every supply net must reach every instance on it.
set supply_terms {}
set unpowered    {}
set instances    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $supply_terms $master_name]} {
    set terms {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend terms $mterm
      }
    }
    dict set supply_terms $master_name $terms
  }
  set terms [dict get $supply_terms $master_name]
  if {![llength $terms]} continue
  incr instances
  foreach mterm $terms {
    set net [[$inst getITerm $mterm] getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
      lappend unpowered "[$inst getName]/[$mterm getName]"
    }
  }
}

# The grid check fails with a report of its faults, from which instances cut
# off from the grid are counted by pin. Loose shapes count only on a net where
# no instance is cut off, because the pins of such an instance are loose too.
set loose {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  set net_name [$net getName]
  set file $::env(GATE_OUT)/power_grid_$net_name.rpt
  file delete $file
  if {![catch {check_power_grid -net $net_name -error_file $file}]} continue
  if {![file exists $file]} {
    error "layout_gate: the grid check of $net_name failed without a report"
  }
  set kind   ""
  set shapes 0
  set cut    0
  foreach line [read_lines $file] {
    if {[regexp {^violation type:\s*(.*\S)} $line -> kind]} {
      if {$kind ne "Unconnected instance"} {
        incr shapes
      }
    } elseif {$kind eq "Unconnected instance" && [regexp {srcs:\s*inst:(\S+)} $line -> name]} {
      lappend unpowered $name/$net_name
      incr cut
    }
  }
  if {!$cut} {
    dict set loose $net_name $shapes
  }
}
set supply_faults $unpowered
dict for {net_name shapes} $loose {
  lappend supply_faults "$shapes loose $net_name shapes"
}
gate_line supply [llength $supply_faults] \
  [expr {[llength $supply_faults] ? [some_of $supply_faults] : "$instances instances on their supply nets, grids joined"}]

# -----------------------------------------------------------------------------
# Unrouted nets
# -----------------------------------------------------------------------------
set unrouted {}
set routed   0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {[$net getWire] eq "NULL"} {
    dict set unrouted [$net getName] "no wire"
  } else {
    incr routed
  }
}

# The router's own check also names nets whose wires miss a pin.
with_output_to_variable text { set design_routed [design_is_routed -verbose] }
set named 0
foreach line [split $text \n] {
  if {[regexp {\] Net (\S+) is} $line -> name]} {
    incr named
    if {![dict exists $unrouted $name]} {
      dict set unrouted $name open
    }
  }
}
if {!$design_routed && !$named} {
  error "layout_gate: design_is_routed finds the design unrouted but names no net"
}
set names [lmap {name reason} $unrouted { string cat "$name ($reason)" }]
gate_line unrouted [dict size $unrouted] \
  [expr {[llength $names] ? [some_of $names] : "$routed signal nets of two or more pins routed to every pin"}]

# -----------------------------------------------------------------------------
# Router violations
# -----------------------------------------------------------------------------
set total 0
set shown {}
foreach {kind count} $kinds {
  incr total $count
  lappend shown "$kind $count"
}
gate_line drc $total [expr {$total ? [join $shown ", "] : "no violation in [llength $::env(GATE_DRC_REPORTS)] router reports"}]

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
set negative {}
set figures  0
foreach row $slacks {
  lassign $row name value report
  if {[string match *_tns_* $name]} continue
  incr figures
  if {$value < 0} {
    lappend negative "$name $value in [file tail [file dirname $report]]/[file tail $report]"
  }
}
gate_line slack [llength $negative] \
  [expr {[llength $negative] ? [some_of $negative] : "$figures setup and hold figures at least 0 ps"}]

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
# Exit 1 for a miss that is not listed or is beyond its gate. Any error above
# exits 2 through check_session.tcl.
dict for {item count} $counts {
  set key ${item}_$level
  if {$count > 0 && ![dict exists $pending $key]} {
    lappend faults "$key is not listed in signoff/pending"
    continue
  }
  if {$count == 0} {
    if {[dict exists $pending $key]} {
      puts "layout gate: $key passes, its row in signoff/pending can go"
    }
    continue
  }
  # A slack item is held to every negative slack and its total, any other
  # item to its count.
  set held [list [list count $count]]
  if {$item eq "slack"} {
    set held {}
    foreach row $slacks {
      lassign $row figure value
      if {$value < 0} {
        lappend held [list $figure $value]
      }
    }
  }
  set within {}
  foreach row $held {
    lassign $row figure value
    if {![dict exists $gates $key $figure]} {
      lappend faults "$key $figure $value has no gate in $::env(GATE_FIGURES)"
      continue
    }
    lassign [dict get $gates $key $figure] bound recorded limit
    set shown [expr {$figure eq "count" ? int($limit) : [format %.1f $limit]}]
    if {($bound eq "min" && $value < $limit) || ($bound eq "max" && $value > $limit)} {
      lappend faults "$key $figure $value is beyond its gate ([expr {$bound eq "min" ? "at least" : "at most"}] $shown)"
      continue
    }
    lappend within "$figure $value within $shown"
    if {($bound eq "min" && $value > $recorded) || ($bound eq "max" && $value < $recorded)} {
      puts "layout gate: $key $figure $value is better than its recorded $recorded, so its gate can be tightened"
    }
  }
  if {[llength $within] == [llength $held]} {
    puts "layout gate: $key open, listed in signoff/pending ([join $within {, }])"
  }
}

foreach fault $faults {
  puts "layout gate: $fault"
}
if {[llength $faults]} {
  puts "layout gate: $level FAIL"
  exit 1
}
puts "layout gate: $level PASS"
