# -----------------------------------------------------------------------------
# report_scan_enable.tcl
# Scan enable tree and shift timing of one stage
# -----------------------------------------------------------------------------
set stage $::env(LAYOUT_STAGE)
set port  scan_en

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------
# The saved database of the stage, with LEVEL_SDC set to the shift mode. The
# placed stage keeps ideal clocks. Loads set by the SDC are timed right only
# once the parasitics are read again after it.
proc read_parasitics {stage corners} {
  if {$stage eq "final"} {
    foreach corner $corners {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  } else {
    estimate_parasitics -placement
  }
}

set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/[dict get {place 3_place.odb cts 4_cts.odb final 6_final.odb} $stage]
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
read_parasitics $stage $corners
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(LEVEL_SDC)
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
read_parasitics $stage $corners

set block  [ord::get_db_block]
set report [open $::env(LEVEL_REPORTS)/scan_enable_${stage}.rpt w]
puts $report "Scan enable of [$block getName], stage $stage, [file tail $::env(LEVEL_SDC)]"

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# Buffers and inverters from the port down, by depth, and the pins that end
# the tree. Slew is the worst at any pin of the tree at the slow corner.
proc is_repeater {master} {
  global repeater_masters
  set name [$master getName]
  if {![dict exists $repeater_masters $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set repeater_masters $name \
      [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return [dict get $repeater_masters $name]
}

set repeater_masters {}
set nets      [list [list [[$block findBTerm $port] getNet] 0]]
set repeaters 0
set depth     0
set sinks     {}
for {set index 0} {$index < [llength $nets]} {incr index} {
  lassign [lindex $nets $index] net level
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![is_repeater [$inst getMaster]]} {
      lappend sinks $iterm
      continue
    }
    incr repeaters
    set depth [expr {max($depth, $level + 1)}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [list [$output getNet] [expr {$level + 1}]]
      }
    }
  }
}

set worst_slew 0.0
set worst_pin  ""
foreach entry $nets {
  foreach pin [get_pins -quiet -of_objects [get_nets [[lindex $entry 0] getName]]] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin  [get_full_name $pin]
    }
  }
}

puts $report ""
puts $report [format "  %-34s %d" "buffers and inverters" $repeaters]
puts $report [format "  %-34s %d" "depth" $depth]
puts $report [format "  %-34s %d" "sinks" [llength $sinks]]
puts $report [format "  %-34s %.1f  %s" "worst slew, slow (ps)" $worst_slew $worst_pin]
puts $report [format "scan_enable_slew_slow %.1f" $worst_slew]

# -----------------------------------------------------------------------------
# Engine pins
# -----------------------------------------------------------------------------
# The arrival at each engine's pin counts from the arrival at the port, late at
# the slow corner and early at the fast one.
set port_pin [get_ports $port]
set port_late  [expr {max([get_property $port_pin arrival_max_rise], [get_property $port_pin arrival_max_fall])}]
set port_early [expr {min([get_property $port_pin arrival_min_rise], [get_property $port_pin arrival_min_fall])}]

puts $report ""
puts $report [format "  %-22s %12s %12s %10s" "engine pin" "late (ps)" "early (ps)" "slew (ps)"]
foreach iterm $sinks {
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  set pin   [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set late  [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $port_late}]
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) - $port_early}]
  set slew  [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  puts $report [format "  %-22s %12.1f %12.1f %10.1f" [get_full_name $pin] $late $early $slew]
  puts $report [format "scan_enable_engine_late %s %.1f" [get_full_name $pin] $late]
}

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
# Paths from the port, and all paths of the mode for comparison.
proc slack_summary {delay corner from} {
  set options [list -path_delay $delay -scene $corner -group_path_count 1000000 -endpoint_path_count 1]
  if {$from ne ""} {
    lappend options -from [get_ports $from]
  }
  set ends [find_timing_paths {*}$options]
  if {![llength $ends]} {
    error "report_scan_enable: no $delay path at $corner"
  }
  set worst   1e30
  set total   0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing [llength $ends]]
}

puts $report ""
puts $report [format "  %-10s %-8s %-8s %9s %11s %9s %9s" check corner from wns tns failing endpoints]
foreach {check delay} {setup max hold min} {
  foreach corner $corners {
    foreach {from label} [list $port $port "" all] {
      lassign [slack_summary $delay $corner $from] worst total failing ends
      puts $report [format "  %-10s %-8s %-8s %9.1f %11.1f %9d %9d" $check $corner $label $worst $total $failing $ends]
      puts $report [format "%s_wns_%s_%s %.1f" $check $corner $label $worst]
    }
  }
}
close $report

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
set paths $::env(LEVEL_REPORTS)/scan_enable_${stage}_paths.rpt
report_checks -from [get_ports $port] -path_delay max -scene slow -group_path_count 3 \
  -fields {slew capacitance fanout} -digits 1 > $paths
report_checks -from [get_ports $port] -path_delay min -scene fast -group_path_count 3 \
  -fields {slew capacitance fanout} -digits 1 >> $paths
