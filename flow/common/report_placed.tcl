# -----------------------------------------------------------------------------
# report_placed.tcl
# Placed timing at the slow corner, by unit
# -----------------------------------------------------------------------------
# Reads the placed database in a session of its own, with both corners, every
# cell in and wires estimated from the placement. Clocks are still ideal. A
# unit is the first part of an instance name, as synthesis flattens the
# hierarchy with dots.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

proc unit_of {pin} {
  set name [get_full_name [get_property $pin instance]]
  if {$name eq ""} {
    return ports
  }
  set dot [string first . $name]
  return [expr {$dot < 0 ? "top" : [string range $name 0 [expr {$dot - 1}]]}]
}

set rpt [open $::env(LEVEL_REPORTS)/placed_timing.rpt w]

# -----------------------------------------------------------------------------
# Cells and density
# -----------------------------------------------------------------------------
# Density is counted in bins of 10 um, as the share of each bin's row area
# that cells take.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set bin   [expr {10 * $dbu}]
set cells 0
set slvt  0
array set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set box [$inst getBBox]
  set key [expr {([$box xMin] - [$core xMin]) / $bin}],[expr {([$box yMin] - [$core yMin]) / $bin}]
  if {![info exists used($key)]} {
    set used($key) 0.0
  }
  set used($key) [expr {$used($key) + double([$box dx]) * [$box dy]}]
}
set densities {}
foreach key [array names used] {
  lappend densities [expr {$used($key) / double($bin) / $bin}]
}
set densities [lsort -real -decreasing $densities]

with_output_to_variable area { report_design_area }
puts $rpt "Placed engine, [string trim $area]"
puts $rpt [format "  cells %d, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]
puts $rpt [format "  density in 10 um bins: highest %.2f, 95th percentile %.2f" \
             [lindex $densities 0] [lindex $densities [expr {[llength $densities] / 20}]]]

# -----------------------------------------------------------------------------
# Setup by unit
# -----------------------------------------------------------------------------
set ends [find_timing_paths -path_delay max -scene slow -group_path_count 1000000 \
            -endpoint_path_count 1 -sort_by_slack]
if {![llength $ends]} {
  error "report_placed: no timed path"
}
set worst   1e30
set tns     0.0
set failing 0
set by_unit {}
foreach end $ends {
  set slack [get_property $end slack]
  set worst [expr {min($worst, $slack)}]
  if {$slack < 0} {
    set tns [expr {$tns + $slack}]
    incr failing
  }
  dict lappend by_unit [unit_of [get_property $end endpoint]] $slack
}

puts $rpt ""
puts $rpt "Setup at the slow corner (ps, ideal clocks)"
puts $rpt [format "  WNS %.1f  TNS %.1f  failing endpoints %d of %d" $worst $tns $failing [llength $ends]]
puts $rpt ""
puts $rpt [format "%-28s %9s %9s %11s %9s" unit endpoints failing tns worst]
foreach unit [lsort [dict keys $by_unit]] {
  set slacks       [dict get $by_unit $unit]
  set unit_failing 0
  set unit_tns     0.0
  foreach slack $slacks {
    if {$slack < 0} {
      incr unit_failing
      set unit_tns [expr {$unit_tns + $slack}]
    }
  }
  puts $rpt [format "%-28s %9d %9d %11.1f %9.1f" $unit [llength $slacks] $unit_failing $unit_tns \
               [tcl::mathfunc::min {*}$slacks]]
}

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
# The worst path into each unit, then the full worst paths of the units that
# fail.
puts $rpt ""
set failing_units {}
foreach unit [lsort [dict keys $by_unit]] {
  foreach end $ends {
    if {[unit_of [get_property $end endpoint]] ne $unit} continue
    set slack [get_property $end slack]
    puts $rpt [format "%-28s %9.1f  %s -> %s" $unit $slack \
                 [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    if {$slack < 0} {
      lappend failing_units [get_property $end endpoint]
    }
    break
  }
}
close $rpt

foreach pin $failing_units {
  report_checks -path_delay max -scene slow -to $pin -fields {slew capacitance fanout} -digits 1 \
    >> $::env(LEVEL_REPORTS)/placed_timing.rpt
}
report_checks -path_delay min -scene fast -group_path_count 5 -digits 1 \
  >> $::env(LEVEL_REPORTS)/placed_timing.rpt
