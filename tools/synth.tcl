# -----------------------------------------------------------------------------
# synth.tcl
# Synthesis of one level to a flat netlist
# -----------------------------------------------------------------------------
set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)

set_thread_count $::env(NUM_CORES)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# RVT comes first, so its units rule and its flops are preferred. Macro views
# come last because they are in ns.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use $::env(SYNTH_DONT_USE)

# Port budgets count from the registers' mean clock arrival, which a clock
# tree estimate would shift by its depth, so the tree is left out. Paths get
# 5% more than the constraints' derate, as margin for what placement loses.
# SLVT cells are priced up to keep their share under 35%.
set_layout_estimate -figures {latency 0 derate 0.05 leak_price 0.1}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)

# Registers keep their names, polarity and number, so that the sign-off RTL
# check can pair every flop with the source. This must precede linking.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates stay even where an enable looks constant, since scan needs them.
set clock_gates [get_cells -hierarchical *.u_icg]
set_dont_touch $clock_gates
puts "clock gates held: [llength $clock_gates]"

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synthesize

write_netlist $out_dir/$top.v
report_results                > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage -flat       > $out_dir/cell_usage.rpt
report_checks -path_count 50  > $out_dir/checks.rpt

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
set cells  0
set flops  0
set gates  0
set macros 0
set slvt   0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr cells
  if {[string match *DFF* $master] || [string match SDF* $master]} { incr flops }
  if {[string match ICG* $master]} { incr gates }
  if {[get_property $cell is_macro]} { incr macros }
  if {[string match *_SL $master]} { incr slvt }
}

set summary [open $out_dir/summary.txt w]
puts $summary "cells       $cells"
puts $summary "flops       $flops"
puts $summary "clock_gates $gates"
puts $summary "macros      $macros"
puts $summary "slvt_pct    [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]"
close $summary
