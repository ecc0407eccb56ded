# -----------------------------------------------------------------------------
# cts_repair.tcl
# Macro clocks, port buffers and repair after the tree
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Detached clock pins
# -----------------------------------------------------------------------------
# A pin that the level's own hook took off before the tree gets a clock
# buffer of its own, the last of CTS_BUF_LIST. The buffer hangs on the net one
# level above the leaf of the nearest register that the pin's old net clocks,
# through buffers and inverters but not through clock gates. The macro is then
# clocked within a buffer's delay of its neighbours, and its clock pin (25 fF
# on the SRAM) does not slow their leaf.
proc passes_clock {master} {
  global clock_passing_masters
  set name [$master getName]
  if {![dict exists $clock_passing_masters $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    dict set clock_passing_masters $name \
      [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return [dict get $clock_passing_masters $name]
}

proc register_leaf_pins {root} {
  global register_clock_pins
  set leaves {}
  set nets   [list $root]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[dict exists $register_clock_pins $iterm]} {
        lappend leaves $iterm
        continue
      }
      if {![passes_clock [[$iterm getInst] getMaster]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $leaves
}

# The net that drives a leaf's buffer, or the old net if nothing buffers it.
proc net_above {leaf_net old_net} {
  if {$leaf_net eq $old_net} {
    return $old_net
  }
  foreach iterm [$leaf_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return $old_net
}

if {[info exists ::detached_clock_pins] && [llength $::detached_clock_pins]} {
  set ::register_clock_pins   {}
  set ::clock_passing_masters {}
  foreach pin [all_registers -clock_pins] {
    dict set ::register_clock_pins [sta::sta_to_db_pin $pin] 1
  }
  set buffer_cell [lindex $::env(CTS_BUF_LIST) end]
  set dbu         [[ord::get_db_block] getDbUnitsPerMicron]
  foreach {iterm old_net} $::detached_clock_pins {
    lassign [$iterm getAvgXY] found x y
    set nearest  ""
    set distance 1e30
    foreach leaf [register_leaf_pins $old_net] {
      lassign [$leaf getAvgXY] found leaf_x leaf_y
      set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$gap < $distance} {
        set distance $gap
        set nearest  $leaf
      }
    }
    if {$nearest eq ""} {
      error "cts_repair: no register behind [$old_net getName] for [[$iterm getInst] getName]"
    }
    set upper [net_above [$nearest getNet] $old_net]
    $iterm connect $upper
    set inst_name [[$iterm getInst] getName]
    insert_buffer -buffer_cell $buffer_cell \
      -load_pins [get_pins $inst_name/[[$iterm getMTerm] getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_macro -net_name clknet_macro
    puts "cts_repair: $inst_name hangs on [$upper getName] by a $buffer_cell, beside [[$nearest getInst] getName]"
  }
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Placement repair removes input buffers where setup is tight, the scan stitch
# joins scan_out to a net that also feeds logic, and buffer_ports passes over
# scan_en, which is constant in the functional mode. Each port that meets
# logic without a buffer of its own gets one, under set_dont_touch so that
# later repair keeps it.
set port_buffer_cell $::env(PORT_BUFFER_CELL)
set block [ord::get_db_block]

proc is_buffer_inst {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

set port_buffers {}
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer_inst [[lindex $loads 0] getInst]]} continue
  lappend port_buffers [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
                          -buffer_name port_buffer -net_name port_net]
}
foreach port [all_outputs] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL"} continue
  set driver ""
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr others
    }
  }
  if {$driver ne "" && !$others && [is_buffer_inst $driver]} continue
  lappend port_buffers [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
                          -load_pins $port -buffer_name port_buffer -net_name port_net]
}
if {[llength $port_buffers]} {
  set_dont_touch $port_buffers
  puts "cts_repair: [llength $port_buffers] port buffers, such as [get_full_name [lindex $port_buffers 0]]"
}

# -----------------------------------------------------------------------------
# Constraints on the tree
# -----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, which
# exists only now. The delays of the first reading are removed first, because
# a delay against another reference pin would stand beside the new one.
set ::clock_tree_built 1
estimate_parasitics -placement
foreach clock [all_clocks] {
  unset_input_delay  -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
