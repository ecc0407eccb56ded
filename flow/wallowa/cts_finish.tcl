# -----------------------------------------------------------------------------
# cts_finish.tcl
# Trunk rules, then macro clocks and repair
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------
# Clock nets that drive no register, gate or macro pin directly form the
# trunk and the branches down to the leaf buffers. Those that span more than
# CTS_TRUNK_SPAN um run on M6 and M7 at twice the width and spacing, which
# halves their resistance and keeps neighbours off them.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}

proc drives_only_buffers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      return 0
    }
  }
  return 1
}

set dbu   [$block getDbUnitsPerMicron]
set span_limit [expr {$::env(CTS_TRUNK_SPAN) * $dbu}]
set trunk {}
foreach net [sta::find_all_clk_nets] {
  if {![drives_only_buffers $net]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span < $span_limit} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  lappend trunk $net
}
set ::bus_layer_sets [list M6-M7 $trunk]
source $::env(BUS_LAYERS_TCL)
puts "cts_finish: [llength $trunk] trunk nets on M6 and M7 at double width and spacing"

source $::env(DESIGN_DIR)/../common/cts_repair.tcl
