# -----------------------------------------------------------------------------
# eco_hold.tcl
# Shift-mode hold ECO on the routed level
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_SOURCE_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# Loads set by the SDC are timed right only once the parasitics are read
# again after it.
proc read_parasitics {corners} {
  foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SOURCE_DIR)/6_final.spef
  }
}

read_parasitics $corners
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_parasitics $corners

# -----------------------------------------------------------------------------
# Hold misses from the port
# -----------------------------------------------------------------------------
set port   $::env(ECO_HOLD_PORT)
set margin $::env(ECO_HOLD_MARGIN)
set report [open $::env(ECO_REPORT) w]

proc hold_slacks {pin} {
  global corners
  set slacks {}
  foreach corner $corners {
    set path [find_timing_paths -path_delay min -scene $corner -to $pin]
    lappend slacks [expr {[llength $path] ? [get_property $path slack] : 1e30}]
  }
  return $slacks
}

proc worst {slacks} {
  return [tcl::mathfunc::min {*}$slacks]
}

set endpoints {}
puts $report [format "  %-8s %9s %9s %9s" corner wns failing "from $port"]
foreach corner $corners {
  set failing [llength [find_timing_paths -path_delay min -scene $corner -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max 0]]
  set worst_path [find_timing_paths -path_delay min -scene $corner]
  set from_port [find_timing_paths -from [get_ports $port] -path_delay min -scene $corner \
                   -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
  foreach path $from_port {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  puts $report [format "  %-8s %9.1f %9d %9d" $corner [get_property $worst_path slack] $failing \
                  [llength $from_port]]
}
set endpoints [lsort -unique $endpoints]
puts $report ""

# -----------------------------------------------------------------------------
# Incremental session
# -----------------------------------------------------------------------------
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# -----------------------------------------------------------------------------
# Delay cells
# -----------------------------------------------------------------------------
# Each endpoint gets a delay cell at its pin, the smallest of ECO_HOLD_CELLS
# that lifts its hold slack at every corner to the margin, and more in a chain
# if the largest is not enough. The new nets are timed without wire here.
set cells     $::env(ECO_HOLD_CELLS)
set max_chain 4
set dbu       [[ord::get_db_block] getDbUnitsPerMicron]
set new_cells {}

puts $report [format "  %-50s %-22s %27s %27s" endpoint cells "before (slow typical fast)" \
                "placed (slow typical fast)"]
foreach name $endpoints {
  set pin    [get_pins $name]
  set before [hold_slacks $pin]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set chain {}
  while {[worst [hold_slacks $pin]] < $margin} {
    if {[llength $chain] == $max_chain} {
      error "eco_hold: $name still misses hold after $max_chain delay cells"
    }
    set inst [insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -location $location \
                -buffer_name eco_hold -net_name eco_hold_net]
    foreach cell [lrange $cells 1 end] {
      if {[worst [hold_slacks $pin]] >= $margin} break
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    }
    lappend chain $inst
  }
  set masters [lmap inst $chain { get_property [get_property $inst liberty_cell] name }]
  puts $report [format "  %-50s %-22s %9.1f%9.1f%9.1f %9.1f%9.1f%9.1f" $name [join $masters ,] \
                  {*}$before {*}[hold_slacks $pin]]
  lappend new_cells {*}[lmap inst $chain { sta::sta_to_db_inst $inst }]
}
close $report

if {![llength $new_cells]} {
  puts "eco_hold: no hold miss from $port"
}

# -----------------------------------------------------------------------------
# Legalize new cells
# -----------------------------------------------------------------------------
# Every other cell is locked, so only the delay cells move.
set block [ord::get_db_block]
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
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco_hold: reroute $name"
}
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
