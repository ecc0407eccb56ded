# -----------------------------------------------------------------------------
# report_gates.tcl
# Placed clock gate enables against the planned tree
# -----------------------------------------------------------------------------
# Ideal clocks give a gate enable the whole cycle, which the tree later takes
# away, so each gate clock is set ahead of its registers by the planned
# insertion delay of its branch, as placement times it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
source $::env(DESIGN_DIR)/place_gates.tcl

proc worst_into {pin} {
  set path [lindex [find_timing_paths -path_delay max -scene slow -to $pin] 0]
  return [format "%9.1f  %s" [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}

set rpt [open $::env(LEVEL_REPORTS)/placed_gates.rpt w]
puts $rpt "Clock gate enables at the slow corner (ps, gate clocks $gate_insertion ps ahead)"
puts $rpt ""
foreach pin [get_pins -hierarchical *u_icg/ENA] {
  puts $rpt [format "%-40s %s" [get_full_name $pin] [worst_into $pin]]
}

puts $rpt ""
puts $rpt "Gate enable registers"
puts $rpt ""
foreach pin [get_pins -hierarchical *.gate_enable*/D] {
  puts $rpt [format "%-40s %s" [get_full_name $pin] [worst_into $pin]]
}
close $rpt
