# -----------------------------------------------------------------------------
# cts_prepare.tcl
# Clock gates and SRAM clock pin before the tree
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------
# The RTL places RVT clock gates, and the tree is built of SLVT buffers. RVT
# gains more from SS to FF than SLVT, so branches balanced at SS drifted apart
# at FF (22 ps of skew, against 15 with the gates in the buffers' Vt). Each
# gate is swapped for its twin in the buffers' Vt, which has the same
# footprint.
regexp {_(R|L|SL)$} [lindex $::env(CTS_BUF_LIST) 0] match tree_vt
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^(ICG.*_ASAP7_75t_)(R|L|SL)$} $name "\\1$tree_vt" twin_name] || $twin_name eq $name} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "cts_prepare: no clock gate $twin_name for [$inst getName]"
  }
  $inst swapMaster $twin
  puts "cts_prepare: [$inst getName] now $twin_name"
}

# -----------------------------------------------------------------------------
# SRAM clock pin
# -----------------------------------------------------------------------------
# The tree builder gives macros a branch of their own, which clocks them well
# ahead of their registers. The SRAM is taken off its clock net here, and
# cts_repair.tcl hangs it on the register tree once that stands.
set ::detached_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  set net [$iterm getNet]
  lappend ::detached_clock_pins $iterm $net
  $iterm disconnect
  puts "cts_prepare: [get_full_name $pin] taken off [$net getName]"
}
