# -----------------------------------------------------------------------------
# check_floorplan.tcl
# Placed layout held to the floorplan and scan targets
# -----------------------------------------------------------------------------
# Run in OpenROAD with LEVEL, DEF_FILE and LEF_FILES set. The level's flow
# settings are read from flow/LEVEL/config.mk.
set level  $::env(LEVEL)
set misses {}

proc fail {check message} {
  lappend ::misses $check
  puts "FAIL $check: $message"
}

proc pass {check message} {
  puts "PASS $check: $message"
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Reads the plain assignments of a flow configuration.
proc read_settings {file} {
  set settings {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
  return $settings
}

set settings        [read_settings flow/$level/config.mk]
set engine_settings [read_settings flow/warp_engine/config.mk]

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Instances by kind
# -----------------------------------------------------------------------------
set macros  {}
set cells   {}
set flops   {}
set plain   {}
set placed  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  lappend cells $inst
  if {[$inst isPlaced] && ![string match TAP* $name]} {
    incr placed
  }
  if {[string match SDF* $name]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    lappend plain $inst
  }
}
set placed_design [expr {$placed > 0.9 * [llength $cells]}]

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
# The engine routes up to M6 and the top up to M7. Pins and signal wires
# above the level's top layer are misses.
set max_layers {warp_engine M6 wallowa M7}
set max_layer  [dict get $max_layers $level]
set setting    [dict get $settings MAX_ROUTING_LAYER]
set top_level  [[$tech findLayer $max_layer] getRoutingLevel]

if {$setting ne $max_layer} {
  fail layers "MAX_ROUTING_LAYER is $setting, the $level routes up to $max_layer"
}

set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
if {[llength $high_pins]} {
  fail layers "[llength $high_pins] pins above $max_layer, such as [lindex $high_pins 0]"
}

set routed    0
set high_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
    } else {
      set layer [[$decoder getLayer] getRoutingLevel]
    }
    if {$layer > $top_level} {
      lappend high_nets [$net getName]
      break
    }
  }
}
if {[llength $high_nets]} {
  fail layers "[llength $high_nets] nets routed above $max_layer, such as [lindex $high_nets 0]"
}

# A hardened engine must block every layer that it routes, so that the top
# keeps its own wires above it.
if {$level eq "wallowa"} {
  set engine_layer [dict get $engine_settings MAX_ROUTING_LAYER]
  set engine_master [[ord::get_db] findMaster warp_engine]
  set blocked {}
  foreach obstruction [$engine_master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$obstruction getDX] == [$engine_master getWidth]
        && [$obstruction getDY] == [$engine_master getHeight]} {
      lappend blocked [$layer getName]
    }
  }
  for {set index 1} {$index <= [[$tech findLayer $engine_layer] getRoutingLevel]} {incr index} {
    set name [[$tech findRoutingLayer $index] getName]
    if {[lsearch $blocked $name] < 0} {
      fail layers "the engine abstract leaves $name open, which the engine routes"
    }
  }
}

if {[lsearch $misses layers] < 0} {
  pass layers [format "up to %s, %d pins, %d routed nets" $max_layer [llength [$block getBTerms]] $routed]
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------
# Each rule gives a regular expression for port names, the edge and, where
# it matters, the span that the pin must lie in: the middle fifth of the die,
# or the column of the engine whose number the expression captures.
set die_w [um [$die dx]]
if {$level eq "wallowa"} {
  set pin_rules {
    {^clk$}                south  middle
    {^rst_n$}              south  middle
    {^scan_en$}            south  {}
    {^fill_}               south  middle
    {^mesh(\d)_}           south  engine
    {^pix(\d)_}            north  engine
  }
  set top_chains    [dict get $settings SCAN_CHAINS]
  set engine_chains [dict get $engine_settings SCAN_CHAINS]
} else {
  set pin_rules {
    {^clk$}                south  {}
    {^rst_n$}              south  {}
    {^mesh_}               south  {}
    {^req_}                south  {}
    {^ret[01]_}            south  {}
    {^pix_}                north  {}
    {^scan_}               north  {}
  }
}

proc pin_edge {bterm} {
  global die
  set box  [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [lindex [lsort -integer -index 1 [list \
              [list south [expr {$y - [$die yMin]}]] \
              [list north [expr {[$die yMax] - $y}]] \
              [list west  [expr {$x - [$die xMin]}]] \
              [list east  [expr {[$die xMax] - $x}]]]] 0 0]
  return [list $edge [um $x]]
}

# Engine columns of the top, west to east by instance name
set engine_spans {}
foreach inst $macros {
  if {[regexp {^u_engine(\d)$} [$inst getName] -> engine]} {
    set box [$inst getBBox]
    dict set engine_spans $engine [list [um [$box xMin]] [um [$box xMax]]]
  }
}

set wrong_side {}
set wrong_span {}
set no_rule    {}
set pins       0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend no_rule "$name (not placed)"
    continue
  }
  lassign [pin_edge $bterm] edge x
  incr pins

  # The top's own chains leave south, those of the engines north.
  set want  {}
  set span  {}
  set index {}
  if {$level eq "wallowa" && [regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
    if {$chain < $top_chains} {
      set want south
    } else {
      set want north
      set span engine
      set index [expr {($chain - $top_chains) / $engine_chains}]
    }
  } else {
    foreach {expression side rule} $pin_rules {
      if {[regexp $expression $name -> index]} {
        set want $side
        set span $rule
        break
      }
    }
  }

  if {$want eq ""} {
    lappend no_rule $name
    continue
  }
  if {$edge ne $want} {
    lappend wrong_side "$name on the $edge edge, not $want"
    continue
  }
  if {$span eq "middle" && abs($x - $die_w / 2.0) > $die_w / 10.0} {
    lappend wrong_span [format "%s at x = %.1f, outside the middle fifth" $name $x]
  }
  if {$span eq "engine"} {
    if {![dict exists $engine_spans $index]} {
      lappend wrong_span "$name belongs to engine $index, which is missing"
    } else {
      lassign [dict get $engine_spans $index] low high
      if {$x < $low || $x > $high} {
        lappend wrong_span [format "%s at x = %.1f, outside engine %d (%.1f to %.1f)" $name $x $index $low $high]
      }
    }
  }
}

foreach {list message} [list $no_rule "have no side rule" $wrong_side "are on the wrong edge" \
                          $wrong_span "are off their span"] {
  if {[llength $list]} {
    fail pins "[llength $list] ports $message, such as [lindex $list 0]"
  }
}
if {[lsearch $misses pins] < 0} {
  pass pins "$pins ports on their edges and spans"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# In the top, the read data pins of every view store SRAM face the hub, and
# the pin edges of the two SRAMs of a pair face one shared pin channel. The
# engines are copies of one block, so they share one orientation, and the
# channels between them are limited.
proc pin_center {inst pattern} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
               [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set outside {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
if {[llength $outside]} {
  fail macros "[llength $outside] macros unplaced or outside the core, such as [lindex $outside 0]"
}

if {$level eq "wallowa"} {
  set srams {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
      lappend srams $inst
    }
  }
  set middles {}
  foreach inst $srams {
    set box [$inst getBBox]
    lappend middles [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set middles [lsort -integer $middles]
  set half    [expr {[llength $middles] / 2}]
  set split   [expr {([lindex $middles [expr {$half - 1}]] + [lindex $middles $half]) / 2}]

  set facing_away {}
  set unpaired    {}
  set pin_channel [dict get $settings PIN_CHANNEL]
  foreach inst $srams {
    set box [$inst getBBox]
    lassign [pin_center $inst rd_out*] read_x read_y
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set lower    [expr {$middle_y < $split}]
    if {$lower != ($read_y > $middle_y)} {
      lappend facing_away "[$inst getName] ([$inst getOrient])"
    }

    # The partner stands across the pin channel, with its pins facing back.
    set west     [expr {$read_x < ([$box xMin] + [$box xMax]) / 2.0}]
    set partner  ""
    foreach other $srams {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$other_box yMin] != [$box yMin]} continue
      set gap [expr {$west ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
      if {abs([um $gap] - $pin_channel) <= 1.0} {
        lassign [pin_center $other rd_out*] other_x other_y
        set other_west [expr {$other_x < ([$other_box xMin] + [$other_box xMax]) / 2.0}]
        if {$other_west != $west} {
          set partner $other
        }
      }
    }
    if {$partner eq ""} {
      lappend unpaired "[$inst getName] ([$inst getOrient])"
    }
  }
  if {[llength $srams] != 64} {
    fail macros "[llength $srams] view store SRAMs, not 64"
  }
  if {[llength $facing_away]} {
    fail macros "[llength $facing_away] SRAMs have their read pins away from the hub, such as [lindex $facing_away 0]"
  }
  if {[llength $unpaired]} {
    fail macros "[llength $unpaired] SRAMs face no partner across a $pin_channel um pin channel, such as [lindex $unpaired 0]"
  }

  set engines {}
  foreach engine [lsort -integer [dict keys $engine_spans]] {
    lappend engines [$block findInst u_engine$engine]
  }
  set orientations [lsort -unique [lmap inst $engines {$inst getOrient}]]
  if {[llength $engines] != 4 || [llength $orientations] != 1} {
    fail macros "[llength $engines] engines in orientations $orientations, expected 4 in one"
  }
  set widest 0.0
  for {set engine 1} {$engine < [llength $engines]} {incr engine} {
    set west_box [[lindex $engines [expr {$engine - 1}]] getBBox]
    set east_box [[lindex $engines $engine] getBBox]
    set widest [expr {max($widest, [um [expr {[$east_box xMin] - [$west_box xMax]}]])}]
    if {[$east_box xMin] < [$west_box xMax]} {
      fail macros "u_engine$engine is not east of u_engine[expr {$engine - 1}]"
    }
  }
  if {$widest > [dict get $settings ENGINE_CHANNEL_MAX]} {
    fail macros [format "channel of %.3f um between engines, over %s um" $widest \
                   [dict get $settings ENGINE_CHANNEL_MAX]]
  }
  if {[lsearch $misses macros] < 0} {
    pass macros [format "%d SRAMs face the hub in pairs, %d engines in %s, channels up to %.3f um" \
                   [llength $srams] [llength $engines] $orientations $widest]
  }
} elseif {[lsearch $misses macros] < 0} {
  pass macros "[llength $macros] macros inside the core"
}

# -----------------------------------------------------------------------------
# Halos
# -----------------------------------------------------------------------------
# No row and no cell lies within the row halo of a macro, so rows beside a
# macro start where they get taps. Macros are binned by x to keep this fast.
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set bin    [expr {20 * $dbu}]
set bins   {}
foreach inst $macros {
  set box [$inst getBBox]
  set keep [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                 [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  for {set index [expr {[lindex $keep 0] / $bin}]} {$index <= [lindex $keep 2] / $bin} {incr index} {
    dict lappend bins $index [list [$inst getName] $keep]
  }
}

proc intrusion {box} {
  global bin bins
  for {set index [expr {[$box xMin] / $bin}]} {$index <= [$box xMax] / $bin} {incr index} {
    if {![dict exists $bins $index]} continue
    foreach entry [dict get $bins $index] {
      lassign $entry name keep
      lassign $keep x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        return $name
      }
    }
  }
  return ""
}

set bad_rows  {}
set bad_cells {}
foreach row [$block getRows] {
  set macro [intrusion [$row getBBox]]
  if {$macro ne ""} {
    lappend bad_rows "[$row getName] at $macro"
  }
}
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set macro [intrusion [$inst getBBox]]
  if {$macro ne ""} {
    lappend bad_cells "[$inst getName] at $macro"
  }
}
if {[llength $bad_rows]} {
  fail halos "[llength $bad_rows] rows within the macro halo, such as [lindex $bad_rows 0]"
}
if {[llength $bad_cells]} {
  fail halos "[llength $bad_cells] cells within the macro halo, such as [lindex $bad_cells 0]"
}
if {[lsearch $misses halos] < 0} {
  pass halos [format "no row or cell within %.2f x %.2f um of %d macros" \
                [um $halo_x] [um $halo_y] [llength $macros]]
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
# Cells, taps and macros over the core, as sign-off counts it. Only the
# engine has a target.
set area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {$level eq "warp_engine"} {
  set target    [dict get $settings ENGINE_UTILIZATION]
  set tolerance 3.0
  if {abs($utilization - $target) > $tolerance} {
    fail utilization [format "%.1f%%, target %s%% within %.0f points" $utilization $target $tolerance]
  } else {
    pass utilization [format "%.1f%%, target %s%%" $utilization $target]
  }
} else {
  pass utilization [format "%.1f%%, no target at this level" $utilization]
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Every flop is a scan flop. Chains are stitched after global placement, so a
# placed design must have them: each runs from scan_in to scan_out of one
# index through scan flops alone (port and repair buffers aside), and together
# they hold every scan flop exactly once.
if {[llength $plain]} {
  fail scan "[llength $plain] flops without scan, such as [[lindex $plain 0] getName] ([[[lindex $plain 0] getMaster] getName])"
}
if {[llength $flops] == 0} {
  fail scan "no scan flops"
}

# The loads of a net, followed through buffers and inverters.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master] && [llength [$inst getITerms]] > 0} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

set chains [dict get $settings SCAN_CHAINS]
set stitched 0
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}

if {$stitched == 0 && !$placed_design} {
  pass scan "[llength $flops] scan flops, chains not stitched before placement"
} else {
  set lengths {}
  set seen    {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail scan "scan_in\[$chain\] drives nothing"
      continue
    }
    set net    [$bterm getNet]
    set length 0
    set end    ""
    while {1} {
      set next {}
      set out  {}
      foreach load [loads $net] {
        if {[string match *dbBTerm* $load]} {
          lappend out [$load getName]
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          lappend next [$load getInst]
        }
      }
      if {[llength $next] > 1} {
        set end "a fork to [llength $next] flops after $length"
        break
      }
      if {[llength $next] == 0} {
        set end [expr {[llength $out] ? [lindex $out 0] : "nothing after $length flops"}]
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $seen [$flop getName]]} {
        set end "a flop met twice, [$flop getName]"
        break
      }
      dict set seen [$flop getName] $chain
      incr length
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set end "an open QN at [$flop getName]"
        break
      }
    }
    if {$end ne "scan_out\[$chain\]"} {
      fail scan "chain $chain ends at $end"
    }
    lappend lengths $length
  }

  set missing [expr {[llength $flops] - [dict size $seen]}]
  if {$missing > 0} {
    fail scan "$missing scan flops are in no chain"
  }
  if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > max(2, 0.02 * $longest)} {
      fail scan "chains from $shortest to $longest flops"
    }
  }

  # Engine chains pass through the top from port to engine pin.
  if {$level eq "wallowa"} {
    set engine_chains [dict get $engine_settings SCAN_CHAINS]
    set total [expr {$chains + 4 * $engine_chains}]
    for {set chain $chains} {$chain < $total} {incr chain} {
      set engine [expr {($chain - $chains) / $engine_chains}]
      set pin    [expr {($chain - $chains) % $engine_chains}]
      set bterm  [$block findBTerm "scan_in\[$chain\]"]
      set reach  {}
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        foreach load [loads [$bterm getNet]] {
          if {![string match *dbBTerm* $load]} {
            lappend reach "[[$load getInst] getName]/[[$load getMTerm] getName]"
          }
        }
      }
      if {$reach ne [list "u_engine$engine/scan_in\[$pin\]"]} {
        fail scan "scan_in\[$chain\] reaches {$reach}, not u_engine$engine/scan_in\[$pin\]"
      }
      set driver ""
      set bterm  [$block findBTerm "scan_out\[$chain\]"]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        set net [$bterm getNet]
        while {$driver eq ""} {
          set source ""
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
              set source $iterm
            }
          }
          if {$source eq ""} break
          set inst [$source getInst]
          if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
          } else {
            set driver "[$inst getName]/[[$source getMTerm] getName]"
          }
        }
      }
      if {$driver ne "u_engine$engine/scan_out\[$pin\]"} {
        fail scan "scan_out\[$chain\] comes from {$driver}, not u_engine$engine/scan_out\[$pin\]"
      }
    }
  }

  if {[lsearch $misses scan] < 0} {
    pass scan "[llength $flops] scan flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {[llength $misses]} {
  puts "check_floorplan: $level misses [llength [lsort -unique $misses]] targets ([join [lsort -unique $misses] {, }])"
  exit 1
}
puts "check_floorplan: $level meets every floorplan and scan target"
exit 0
