# -----------------------------------------------------------------------------
# timing_summary.tcl
# Slack figures of a session, one line per corner and side
# -----------------------------------------------------------------------------
# write_timing_summary FILE CORNERS writes, for each corner and side, the worst
# slack and the total negative slack, and for the paths from the data inputs
# and to the outputs the count of endpoints, the worst slack and the sum of the
# endpoints' worst slacks, in ps. Two sessions on the same netlist and
# parasitics give equal files only if their constraints time alike, port by
# port.
proc port_paths {corner delay args} {
  set paths [find_timing_paths -path_delay $delay -scene $corner {*}$args \
               -group_path_count 1000000 -endpoint_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  set worst 1e30
  set sum   0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set sum   [expr {$sum + $slack}]
  }
  return [format "%d %.3f %.3f" [llength $paths] $worst $sum]
}

proc write_timing_summary {file corners} {
  set stream [open $file w]
  foreach corner $corners {
    foreach delay {max min} {
      puts $stream [format "%-3s %s worst %.3f tns %.3f inputs %s outputs %s" $corner $delay \
        [worst_slack -$delay -scene $corner] [total_negative_slack -$delay -scene $corner] \
        [port_paths $corner $delay -from [all_inputs -no_clocks]] \
        [port_paths $corner $delay -to [all_outputs]]]
    }
  }
  close $stream
}
