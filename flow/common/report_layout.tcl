# -----------------------------------------------------------------------------
# report_layout.tcl
# Timing, clock tree and cell figures of one stage
# -----------------------------------------------------------------------------
# Runs as the global route's last hook, on the design that the stage holds,
# or in a session of its own on the saved database of the clock tree or the
# final stage. Times are in ps.
set stage $::env(LAYOUT_STAGE)

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------
# A session of its own reads the level's SDC again with the tree built, so that
# the port budgets count from this layout's mean clock arrival. The final stage
# adds the typical corner for the clock slew limit, and reads the extracted
# parasitics for each corner. Loads set by the SDC are timed right only once
# the parasitics are read again after it.
proc read_parasitics {stage corners} {
  if {$stage eq "final"} {
    foreach corner $corners {
      read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
  } else {
    estimate_parasitics -placement
  }
}

if {[[ord::get_db] getChip] eq "NULL"} {
  set corners {slow fast}
  if {$stage eq "final" && [info exists ::env(TYPICAL_LIB_FILES)]} {
    set corners {slow typical fast}
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(RESULTS_DIR)/[dict get {cts 4_cts.odb final 6_final.odb} $stage]
  if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  read_parasitics $stage $corners
  set ::clock_tree_built 1
  read_sdc $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  read_parasitics $stage $corners
} else {
  set corners {slow fast}
}

set report [open $::env(LEVEL_REPORTS)/${stage}_report.rpt w]

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
# Fill, decap and tap cells are left out of the count. A clock cell is a
# buffer or inverter that drives a clock net.
set physical_only {}
if {[info exists ::env(FILL_CELLS)]} {
  set physical_only $::env(FILL_CELLS)
}
set block        [ord::get_db_block]
set cells        0
set clock_cells  0
set buffers      0
set slvt         0
set kinds        {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || $name in $physical_only} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {![dict exists $kinds $name]} {
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set kinds $name [expr {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || \
                                                    [get_property $lib_cell is_inverter])}]
  }
  if {![dict get $kinds $name]} continue
  incr buffers
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr clock_cells
    }
  }
}
with_output_to_variable area { report_design_area }

puts $report "Stage $stage of [$block getName]"
puts $report [format "  %-34s %s" "area" [string trim $area]]
puts $report [format "  %-34s %d" "cells" $cells]
puts $report [format "  %-34s %d" "buffers and inverters" $buffers]
puts $report [format "  %-34s %d" "clock buffers and inverters" $clock_cells]
puts $report [format "  %-34s %.1f" "SLVT share (%)" [expr {100.0 * $slvt / max($cells, 1)}]]

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------
proc slack_summary {delay corner} {
  set ends [find_timing_paths -path_delay $delay -scene $corner -group_path_count 1000000 \
              -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "report_layout: no $delay path at $corner"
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
puts $report [format "  %-10s %-8s %9s %11s %9s %9s" check corner wns tns failing endpoints]
foreach {check delay} {setup max hold min} {
  foreach corner $corners {
    lassign [slack_summary $delay $corner] worst total failing ends
    puts $report [format "  %-10s %-8s %9.1f %11.1f %9d %9d" $check $corner $worst $total $failing $ends]
    puts $report [format "%s_wns_%s %.1f" $check $corner $worst]
  }
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Latency is read at every register clock pin, midway between its early and
# late arrival, as the port budgets count it. Skew is the whole range, and
# spread the farthest distance from the mean. Port registers are those that a
# port reaches or that reach a port, and their spread must stay within the
# port skew window. Slew is the worst at any register clock pin.
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {[regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text match early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

set all_pins   {}
set macro_pins {}
foreach pin [all_registers -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend macro_pins $pin
  } else {
    lappend all_pins $pin
  }
}

# Paths from inputs are found by timing, so that an input under case analysis
# (scan_en in the functional mode) does not count.
set port_cells {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -scene slow \
                -group_path_count 1000000 -endpoint_path_count 1] {
  lappend port_cells [get_property [get_property $path endpoint] instance]
}
lappend port_cells {*}[get_fanin -to [all_outputs] -startpoints_only -only_cells]
set port_pins {}
foreach cell [lsort -unique $port_cells] {
  if {[get_full_name $cell] eq ""} continue
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin is_register_clock] && $pin ni $macro_pins} {
      lappend port_pins $pin
    }
  }
}

puts $report ""
puts $report [format "  %-8s %-10s %7s %9s %9s %9s %9s %9s %9s" corner registers count min mean max skew spread slew]
foreach corner $corners {
  foreach {group pins} [list all $all_pins port $port_pins] {
    set latencies {}
    set worst_slew 0.0
    foreach pin $pins {
      set latency [clock_arrival $pin $corner]
      if {$latency eq ""} continue
      lappend latencies $latency
      if {$group eq "all"} {
        with_output_to_variable text { report_slews -scenes $corner -digits 3 $pin }
        foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
          set worst_slew [expr {max($worst_slew, $value)}]
        }
      }
    }
    if {![llength $latencies]} {
      error "report_layout: no clock arrival at $group registers, $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set spread [expr {max($high - $mean, $mean - $low)}]
    puts $report [format "  %-8s %-10s %7d %9.1f %9.1f %9.1f %9.1f %9.1f %9s" $corner $group \
                    [llength $latencies] $low $mean $high [expr {$high - $low}] $spread \
                    [expr {$group eq "all" ? [format %.1f $worst_slew] : "-"}]]
    puts $report [format "latency_%s_%s %.1f %.1f %.1f" $group $corner $low $mean $high]
  }
}

foreach pin $macro_pins {
  foreach corner $corners {
    puts $report [format "  %-8s %-10s %7s %9s %9.1f  %s" $corner macro 1 "" \
                    [clock_arrival $pin $corner] [get_full_name $pin]]
  }
}


# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
if {$stage eq "final"} {
  set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
  set markers 0
  if {[file exists $drc_file]} {
    set channel [open $drc_file]
    foreach line [split [read $channel] \n] {
      if {[string match "*violation type*" $line]} {
        incr markers
      }
    }
    close $channel
  }
  puts $report ""
  puts $report [format "  %-34s %d" "router markers" $markers]
  with_output_to_variable text { report_wire_length -summary }
  puts $report [string trim $text]
}
close $report

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------
set paths $::env(LEVEL_REPORTS)/${stage}_paths.rpt
report_checks -path_delay max -scene slow -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $paths
report_checks -path_delay min -scene fast -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 >> $paths
