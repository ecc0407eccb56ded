# -----------------------------------------------------------------------------
# view_timing.tcl
# Hand-off netlist, parasitics and SDC timed alone
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow common timing_summary.tcl]

set design  $::env(DESIGN_NAME)
set stem    $::env(VIEW_DIR)/$design
set corners $::env(VIEW_CORNERS)
set sdc     $::env(CHECK_SDC)

# -----------------------------------------------------------------------------
# Stand-alone constraints
# -----------------------------------------------------------------------------
# The file must not source the sign-off command's SDC procedures, which this
# machine has and an integrator's may not.
set stream [open $sdc]
set number 0
while {[gets $stream line] >= 0} {
  incr number
  if {[regexp {^\s*source\s} $line] || [regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built} $line]} {
    puts "view timing: $sdc line $number does not stand alone: $line"
    exit 1
  }
}
close $stream

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
foreach lef $::env(CHECK_LEF_FILES) {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEW_LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_verilog $stem.v
link_design $design

foreach corner $corners {
  read_spef -corner $corner ${stem}_$corner.spef
}

if {[catch {read_sdc $sdc} message]} {
  puts "view timing: $sdc does not read: $message"
  exit 1
}
foreach corner $corners {
  read_spef -corner $corner ${stem}_$corner.spef
}

write_timing_summary $::env(CHECK_SUMMARY) $corners
