# -----------------------------------------------------------------------------
# cts_finish.tcl
# Trunk rules, SRAM clock taps, then repair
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

# -----------------------------------------------------------------------------
# SRAM clocks
# -----------------------------------------------------------------------------
# Each SRAM clock pin gets a buffer of its own on its bank's branch, and must
# be clocked CTS_MACRO_LEAD ps ahead of the earliest register of its bank at
# every corner, because the SRAM inputs need 50 ps of hold. The buffer first
# hangs one level above the leaf of the nearest bank register and climbs that
# branch as far as it must, but never onto the clock gate's own output, which
# would take the load of every SRAM of the group. The common hook then finds
# no detached pin. The buffer is the strongest of the tree's, so that it adds
# little to the lead that the climb must win.
set_propagated_clock [all_clocks]
set corners     [lmap scene [sta::scenes] { $scene name }]
set lead        $::env(CTS_MACRO_LEAD)
set buffer_cell [lindex $::env(CTS_BUF_LIST) 0]
set dbu         [$block getDbUnitsPerMicron]

proc clock_mid {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text match early late]} {
    error "cts_finish: no clock arrival at [get_full_name $pin], $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc is_buffer_master {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc pin_of {inst direction} {
  foreach iterm [$inst getITerms] {
    if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set ::tap_register_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    dict set ::tap_register_pins $iterm 1
  }
}

proc leaf_pins {root} {
  set leaves {}
  set nets   [list $root]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[dict exists $::tap_register_pins $iterm]} {
        lappend leaves $iterm
      } elseif {[is_buffer_master [[$iterm getInst] getMaster]]} {
        lappend nets [[pin_of [$iterm getInst] out] getNet]
      }
    }
  }
  return $leaves
}

proc earliest {bank corner} {
  return [tcl::mathfunc::min {*}[lmap leaf $bank { clock_mid [sta_pin $leaf] $corner }]]
}

estimate_parasitics -placement

set taps {}
foreach {iterm old_net} $::detached_clock_pins {
  set sram   [$iterm getInst]
  set prefix [string map {\\ ""} [regsub {u_sram\.u_macro$} [$sram getName] ""]]
  lassign [$iterm getAvgXY] found x y
  set bank    {}
  set nearest ""
  set gap     1e30
  foreach leaf [leaf_pins $old_net] {
    if {[string first $prefix [string map {\\ ""} [[$leaf getInst] getName]]] != 0} continue
    lappend bank $leaf
    lassign [$leaf getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $gap} {
      set gap     $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "cts_finish: no bank register on [$old_net getName] for [$sram getName]"
  }
  set chain [list [$nearest getNet]]
  while 1 {
    set driver [driver_of [lindex $chain end]]
    if {$driver eq "" || ![is_buffer_master [[$driver getInst] getMaster]]} break
    set above [[pin_of [$driver getInst] in] getNet]
    if {$above eq $old_net} break
    lappend chain $above
  }
  set level [expr {min(1, [llength $chain] - 1)}]
  set start [lindex $chain $level]
  $iterm connect $start
  set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [sta_pin $iterm] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name clkbuf_macro -net_name clknet_macro]
  lappend taps [dict create iterm $iterm buffer [sta::sta_to_db_inst $buffer] net $start bank $bank \
                  chain $chain level $level]
}
set ::detached_clock_pins {}

proc lead_of {tap corner} {
  return [expr {[earliest [dict get $tap bank] $corner] - [clock_mid [sta_pin [dict get $tap iterm]] $corner]}]
}

# A buffer that leads by less than CTS_MACRO_LEAD at some corner moves one
# level up its branch in each round, with the parasitics estimated again. It
# climbs at most CTS_MACRO_LEVELS above the leaf, and a net takes at most
# CTS_MACRO_FANOUT of these buffers, because trials that let more of them
# climb or share a net slowed the loaded branches and raised the skew.
set top_level [expr {$::env(CTS_MACRO_LEVELS)}]
set fanout    $::env(CTS_MACRO_FANOUT)
for {set round 0} {$round < $top_level} {incr round} {
  estimate_parasitics -placement
  set moved 0
  set load  {}
  foreach tap $taps {
    dict incr load [dict get $tap net]
  }
  for {set index 0} {$index < [llength $taps]} {incr index} {
    set tap   [lindex $taps $index]
    set level [dict get $tap level]
    set chain [dict get $tap chain]
    if {$level >= $top_level || $level + 1 >= [llength $chain]} continue
    if {[tcl::mathfunc::min {*}[lmap corner $corners { lead_of $tap $corner }]] >= $lead} continue
    set above [lindex $chain [expr {$level + 1}]]
    if {[dict exists $load $above] && [dict get $load $above] >= $fanout} continue
    set input [pin_of [dict get $tap buffer] in]
    $input disconnect
    $input connect $above
    dict incr load $above
    dict incr load [dict get $tap net] -1
    lset taps $index [dict replace $tap level [expr {$level + 1}] net $above]
    incr moved
  }
  if {!$moved} break
}

estimate_parasitics -placement
foreach corner $corners {
  set leads [lmap tap $taps { lead_of $tap $corner }]
  puts [format "cts_finish: %d SRAM clocks lead their bank registers by %.1f to %.1f ps at %s" \
          [llength $taps] [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $corner]
}
foreach tap $taps {
  set leads [lmap corner $corners { format %.1f [lead_of $tap $corner] }]
  puts "cts_finish: [[[dict get $tap iterm] getInst] getName] hangs on [[dict get $tap net] getName],\
        leading its bank by $leads ps"
}

source $::env(DESIGN_DIR)/../common/cts_repair.tcl
