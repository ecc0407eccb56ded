# -----------------------------------------------------------------------------
# views_sdc.tcl
# One mode's constraints written out with resolved references
# -----------------------------------------------------------------------------
# The port budgets of the project's SDC count from a register that the
# sign-off command's SDC procedures choose. Read here on the routed level,
# with every corner loaded, the reference becomes a fixed -reference_pin, and
# the file written sources nothing.
source [file join [file dirname [info script]] timing_summary.tcl]

set design  $::env(DESIGN_NAME)
set stem    $::env(VIEW_DIR)/$design
set corners $::env(VIEW_CORNERS)

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEW_LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEW_ODB)

proc read_parasitics {stem corners} {
  foreach corner $corners {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

read_parasitics $stem $corners
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_parasitics $stem $corners

# -----------------------------------------------------------------------------
# Constraints file
# -----------------------------------------------------------------------------
# The writer names the library of each driving cell, which is the slow one
# here, so the name is dropped and the cell is found at any corner.
set mode $::env(VIEW_MODE)
write_sdc -digits 4 ${stem}_$mode.sdc.raw

set stream [open ${stem}_$mode.sdc.raw]
set text   [read $stream]
close $stream
regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
set stream [open ${stem}_$mode.sdc w]
puts -nonewline $stream $text
close $stream
file delete ${stem}_$mode.sdc.raw

# -----------------------------------------------------------------------------
# Timing summary and reference
# -----------------------------------------------------------------------------
# The file holds one reference register for all corners, where sign-off picks
# one per corner. Its clock arrival, midway between early and late, is logged
# against each corner's mean.
write_timing_summary $::env(VIEW_DIR)/logs/timing_${mode}_project.txt $corners

set clock     [get_name [lindex [all_clocks] 0]]
set reference [lindex [at_mean_arrival $clock] end]
set stream    [open $::env(VIEW_DIR)/logs/reference_$mode.txt w]
foreach corner $corners {
  with_output_to_variable arrival { report_arrival -scene $corner -digits 3 $reference }
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrival -> early late]} {
    error "views_sdc: no rising arrival at [get_full_name $reference] for $corner"
  }
  puts $stream [format "%-3s mean %.3f reference %.3f %s" $corner [mean_clock_arrival $clock $corner] \
    [expr {($early + $late) / 2.0}] [get_full_name $reference]]
}
close $stream
