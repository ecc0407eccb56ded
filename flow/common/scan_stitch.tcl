# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# -----------------------------------------------------------------------------
# The flops are cut by x into SCAN_CHAINS chains of equal length, one for each
# scan_in and scan_out pair. Each chain snakes through columns of its stripe,
# starting and ending at the edge that holds its pins, SCAN_PIN_EDGE (north
# unless set). Falling-edge flops go first in a chain, so that no bit is
# passed on twice in a cycle.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

set pin_edge north
if {[info exists ::env(SCAN_PIN_EDGE)] && $::env(SCAN_PIN_EDGE) ne ""} {
  set pin_edge $::env(SCAN_PIN_EDGE)
}
if {$pin_edge ni {north south}} {
  error "scan_stitch: SCAN_PIN_EDGE is $pin_edge, not north or south"
}

set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} continue
  set box [$inst getBBox]
  lappend flops [list $inst \
                   [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                   [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                   [string match SDFL* $master_name]]
}
set flops [lsort -real -index 1 $flops]
set total [llength $flops]
if {$total < $chains} {
  error "scan_stitch: $total scan flops for $chains chains"
}

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
# The net on a port, made if the port has none.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The net on an output pin, made if the pin is open.
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low. Removes the tie cell (and any port buffer behind
# it) and joins the port to the last flop of its chain.
proc join_scan_out {block name chain_net} {
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  set sink  $bterm
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master_name [[$driver getMaster] getName]
    if {[string match TIE* $master_name]} {
      odb::dbInst_destroy $driver
      break
    }
    if {![string match BUF* $master_name]} {
      error "scan_stitch: $name is driven by [$driver getName] ($master_name), not by a tie"
    }
    set sink [$driver findITerm A]
    set net  [$sink getNet]
  }
  set old [$sink getNet]
  $sink disconnect
  $sink connect $chain_net
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
set report [open $::env(LEVEL_REPORTS)/scan_chains.txt w]
puts $report [format "%-6s %7s %8s %10s  %s" chain flops columns wire_um first]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first  [expr {$chain * $total / $chains}]
  set last   [expr {($chain + 1) * $total / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set x_min  [lindex $stripe 0 1]
  set x_max  [lindex $stripe end 1]

  # Columns about sqrt(3 A / N) wide keep the hops shortest; their count is
  # even, so that the chain ends at the edge where it began.
  set y_span  [expr {[[$block getCoreArea] dy] / double($dbu)}]
  set width   [expr {max($x_max - $x_min, 0.1)}]
  set column  [expr {sqrt(3.0 * $width * $y_span / [llength $stripe])}]
  set columns [expr {max(2, 2 * int(round($width / $column / 2.0)))}]

  set keyed {}
  foreach flop $stripe {
    lassign $flop inst x y falling
    set index [expr {min($columns - 1, int(($x - $x_min) / $width * $columns))}]
    set along [expr {($index % 2) == ($pin_edge eq "north") ? $y : -$y}]
    lappend keyed [list [expr {!$falling}] $index $along $inst $x $y]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  set net    [port_net $block "scan_in\[$chain\]"]
  set wire   0.0
  set last_x [expr {($x_min + $x_max) / 2.0}]
  set last_y [expr {$pin_edge eq "north" ? [[$block getDieArea] yMax] / double($dbu) : 0.0}]
  set length 0
  foreach entry $keyed {
    lassign $entry rising index along inst x y
    [$inst findITerm SI] connect $net
    set net    [output_net $block [$inst findITerm QN] "scan_chain_${chain}_$length"]
    set wire   [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    incr length
  }
  join_scan_out $block "scan_out\[$chain\]" $net

  puts $report [format "%-6d %7d %8d %10.0f  %s" $chain $length $columns $wire [[lindex $keyed 0 3] getName]]
}
close $report

puts "scan_stitch: $total flops in $chains chains from the $pin_edge edge"
