# -----------------------------------------------------------------------------
# cts_prepare.tcl
# Clock gates and SRAM clock pins before the tree
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# Each gate takes the buffers' Vt, so that gated and free branches balanced at
# SS stay together at FF.
regexp {_(R|L|SL)$} [lindex $::env(CTS_BUF_LIST) 0] match tree_vt
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^(ICG.*_ASAP7_75t_)(R|L|SL)$} $name "\\1$tree_vt" twin_name] || $twin_name eq $name} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "cts_prepare: no clock gate $twin_name for [$inst getName]"
  }
  $inst swapMaster $twin
}

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------
# The tree builder gives macros a branch of their own, which clocks the SRAMs
# well ahead of their bank registers. Their clock pins are taken off here, and
# the repair hook hangs each on the net above its bank registers' leaf once
# the tree stands. The engines stay on the tree, which balances their clock
# pins against the latency in their timing views.
set ::detached_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {![$master isBlock] || ![string match $::env(CTS_DETACHED_MACROS) [$master getName]]} continue
  set net [$iterm getNet]
  lappend ::detached_clock_pins $iterm $net
  $iterm disconnect
}
puts "cts_prepare: [expr {[llength $::detached_clock_pins] / 2}] SRAM clock pins taken off the tree"
