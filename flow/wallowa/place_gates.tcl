# -----------------------------------------------------------------------------
# place_gates.tcl
# Clock gate latency ahead of the tree
# -----------------------------------------------------------------------------
# Before the tree exists the router times a gate's enable against a branch
# below the gate that it guesses at. That guess put the group gates up to
# 470 ps short, and setup repair stopped early on every other path. Each gate
# therefore gets the planned insertion delay of its branch: its clock pin is
# ideal 150 ps ahead of the registers behind it, which keep the ideal clock.
# 150 ps is a tree of four buffer levels at SS, enough for the largest branch
# (a group, about 4,500 registers and 16 SRAM clocks).
set gate_insertion 150

set gate_clocks [get_pins -quiet *u_icg/CLK]
set gate_count  0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gate_count
  }
}
if {[llength $gate_clocks] != $gate_count} {
  error "place_gates: [llength $gate_clocks] clock_gate wrappers for $gate_count gate cells"
}

set_clock_latency [expr {-$gate_insertion}] $gate_clocks
set_clock_latency 0 [get_pins *u_icg/GCLK]
