# -----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of both levels at one corner and mode
# -----------------------------------------------------------------------------
set design  $::env(FLAT_DESIGN)
set corner  $::env(FLAT_CORNER)
set mode    $::env(FLAT_MODE)
set block   $::env(FLAT_BLOCK)
set trial   [expr {[info exists ::env(FLAT_TRIAL)] && $::env(FLAT_TRIAL) eq "1"}]
set started [clock seconds]

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design -hier -no_black_boxes $design]} {
  error "flat timing: $design does not link, a cell is missing from the libraries"
}

# Instances of the block are looked for at the top level only.
set instances {}
if {$block ne ""} {
  foreach cell [get_cells -quiet -filter "ref_name == $block" *] {
    lappend instances [get_full_name $cell]
  }
  set instances [lsort $instances]
  if {![llength $instances]} {
    error "flat timing: no instance of $block in $design"
  }
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
# A pin belongs to the block instance that holds it, or else to the top. A
# path lies in an engine when both its ends are in the same instance, in the
# top when both are outside every instance, and crosses otherwise.
proc name_domain {name} {
  global instances
  if {[regexp {^([^/]+)/} $name -> head] && $head in $instances} {
    return $head
  }
  return top
}

proc domain {pin} {
  return [name_domain [get_full_name $pin]]
}

proc path_class {from to} {
  if {$from eq $to} {
    return [expr {$from eq "top" ? "top" : "engine"}]
  }
  return crossing
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The top's file goes first. A net that crosses into a block is then joined
# to its part inside the block when the block's file is read, and a part that
# finds no join is counted as partly annotated below.
set top_spef $::env(FLAT_SPEF)
if {$top_spef ne ""} {
  read_spef $top_spef
} elseif {!$trial} {
  error "flat timing: no parasitics of the top, which only a trial may leave out"
}
foreach instance $instances {
  read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
}

# A driver is missing its parasitics only where its net has a load. The
# kit's adders leave their unused outputs on nets of their own. A top port
# reaches its net through the port, because its pin has none.
proc driver_net {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return [$pin net]
  }
  return [get_nets -quiet -of_objects [get_ports -quiet $name]]
}

proc unannotated_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set missing {}
  set partial {}
  set list ""
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set list missing
    } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
      set list partial
    } elseif {$list ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
      set net [driver_net $name]
      if {$net in {"" NULL} || [llength [sta::net_load_pins $net]]} {
        lappend $list $name
      }
    } elseif {[string trim $line] ne ""} {
      error "flat timing: unread line of the annotation report: $line"
    }
  }
  if {$list ne "partial"} {
    error "flat timing: the annotation report gives no count of partial drivers"
  }
  return [list $missing $partial]
}

lassign [unannotated_drivers] missing partial
set top_missing 0
foreach name $missing {
  if {[name_domain $name] eq "top"} {
    incr top_missing
  }
}
if {!$trial && [llength $missing] + [llength $partial]} {
  puts [format "flat timing: %d loaded drivers without parasitics, %d in part" \
          [llength $missing] [llength $partial]]
  foreach name [lrange [concat $missing $partial] 0 19] {
    puts "  $name"
  }
  error "flat timing: parasitics incomplete"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The SDC counts its port budgets from the mean clock arrival of every
# register in the flat design, the blocks' own registers included.
if {!$trial} {
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
} else {
  # A trial top has no clock tree. Its clock stays ideal, with no driving
  # cell on the port, and each block's tree is timed from the block's clock
  # pin. The top's registers get the blocks' mean insertion delay, as a tree
  # balanced to the blocks would give them.
  rename set_driving_cell set_driving_cell_for_flat
  proc set_driving_cell {args} {}
  read_sdc $::env(FLAT_SDC)
  rename set_driving_cell {}
  rename set_driving_cell_for_flat set_driving_cell

  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      foreach instance $instances {
        set net [get_nets -quiet $instance/[get_full_name $source]]
        if {$net ne ""} {
          set_propagated_clock [get_pins -of_objects $net -filter "direction == input"]
        }
      }
    }
  }

  set insertion 0.0
  set sinks 0
  foreach pin [all_registers -clock_pins] {
    if {[domain $pin] ne "top"} {
      set late  [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      set insertion [expr {$insertion + ($late + $early) / 2.0}]
      incr sinks
    }
  }
  if {$sinks} {
    set insertion [expr {$insertion / $sinks}]
    set_clock_latency $insertion [all_clocks]
  }
}

with_output_to_variable text { check_setup -no_clock -verbose }
if {[string match *Warning* $text]} {
  puts $text
  error "flat timing: register clock pins without a clock"
}

# -----------------------------------------------------------------------------
# Endpoints by class
# -----------------------------------------------------------------------------
set classes {engine top crossing all}
set crossing_count 20
set summary  {}
set crossing {}
set worst    {}

foreach {check delay} {setup max hold min} {
  foreach class $classes {
    dict set summary $check $class [dict create wns "" tns 0.0 failing 0 endpoints 0]
  }
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "flat timing: no $check path at $corner in mode $mode"
  }
  set found {}
  foreach end $ends {
    set slack [get_property $end slack]
    set from  [domain [get_property $end startpoint]]
    set to    [domain [get_property $end endpoint]]
    set class [path_class $from $to]
    foreach key [list $class all] {
      set figures [dict get $summary $check $key]
      set wns [dict get $figures wns]
      if {$wns eq "" || $slack < $wns} {
        dict set figures wns $slack
        dict set worst $check $key $end
      }
      dict incr figures endpoints
      if {$slack < 0} {
        dict set figures tns [expr {[dict get $figures tns] + $slack}]
        dict incr figures failing
      }
      dict set summary $check $key $figures
    }
    if {$class eq "crossing"} {
      lappend found [list $slack $from $to $end]
    }
  }
  dict set crossing $check [lrange [lsort -real -index 0 $found] 0 [expr {$crossing_count - 1}]]

  # The endpoint sums must give the timer's own figures. The timer adds its
  # total in single precision, so over 100,000 failing endpoints it drifts by
  # a few parts in a million.
  set timer_wns [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  set timer_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  set figures   [dict get $summary $check all]
  if {abs($timer_wns - [dict get $figures wns]) > 0.01 ||
      abs($timer_tns - [dict get $figures tns]) > 0.01 + 1e-4 * abs($timer_tns)} {
    error "flat timing: $check WNS and TNS [dict get $figures wns] and [dict get $figures tns] ps\
           by endpoint, $timer_wns and $timer_tns ps by the timer"
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set report [open $::env(FLAT_REPORT) w]

set title "Flat timing of $design at $corner, mode $mode"
if {$trial} {
  append title " (trial)"
}
puts $report $title
puts $report ""
puts $report [format "  %-22s %s" "netlists" [join $::env(FLAT_NETLISTS) " "]]
puts $report [format "  %-22s %s" "top parasitics" [expr {$top_spef eq "" ? "none" : $top_spef}]]
if {[llength $instances]} {
  puts $report [format "  %-22s %s" "block parasitics" $::env(FLAT_BLOCK_SPEF)]
  puts $report [format "  %-22s %s" "read into" [join $instances " "]]
}
puts $report [format "  %-22s %s" "constraints" $::env(FLAT_SDC)]
if {$trial} {
  puts $report [format "  %-22s %d top, %d in blocks, %d partly" "drivers without wires" \
                  $top_missing [expr {[llength $missing] - $top_missing}] [llength $partial]]
  puts $report [format "  %-22s ideal at %.1f ps, the blocks' mean insertion" \
                  "top clock" $insertion]
}

puts $report ""
puts $report [format "  %-6s %-6s %-6s %-9s %10s %12s %8s %10s" \
                check corner mode class "wns (ps)" "tns (ps)" failing endpoints]
foreach check {setup hold} {
  foreach class $classes {
    set figures [dict get $summary $check $class]
    set wns [dict get $figures wns]
    if {$wns ne ""} {
      set wns [format %+.1f $wns]
    } else {
      set wns -
    }
    puts $report [format "  %-6s %-6s %-6s %-9s %10s %12.1f %8d %10d" $check $corner $mode $class \
                    $wns [dict get $figures tns] [dict get $figures failing] \
                    [dict get $figures endpoints]]
  }
}

foreach check {setup hold} {
  puts $report ""
  puts $report "Worst crossing paths, $check"
  puts $report [format "  %8s  %-10s %-10s %s" "slack" from to "startpoint -> endpoint"]
  foreach row [dict get $crossing $check] {
    lassign $row slack from to end
    puts $report [format "  %+8.1f  %-10s %-10s %s -> %s" $slack $from $to \
                    [get_full_name [get_property $end startpoint]] \
                    [get_full_name [get_property $end endpoint]]]
  }
}
puts $report ""
puts $report [format "Timed in %d s" [expr {[clock seconds] - $started}]]
close $report

# -----------------------------------------------------------------------------
# Worst path of each class
# -----------------------------------------------------------------------------
set paths [open $::env(FLAT_PATHS) w]
foreach check {setup hold} {
  foreach class {engine top crossing} {
    if {![dict exists $worst $check $class]} continue
    puts $paths "# $check, $class"
    with_output_to_variable text { sta::report_path_ends [list [dict get $worst $check $class]] }
    puts $paths $text
  }
}
close $paths
