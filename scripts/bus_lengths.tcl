# -----------------------------------------------------------------------------
# bus_lengths.tcl
# Placed top buses held to the bus table
# -----------------------------------------------------------------------------
# Run in OpenROAD with DEF_FILE and LEF_FILES set. TABLE_FILE names the bus
# table when it is not doc/bus_table.rst.
set table_file [expr {[info exists ::env(TABLE_FILE)] ? $::env(TABLE_FILE) : "doc/bus_table.rst"}]
set failures  0
set unmatched 0

proc fail {bus message} {
  incr ::failures
  puts "FAIL [format %-18s $bus] $message"
}

# -----------------------------------------------------------------------------
# Bus table
# -----------------------------------------------------------------------------
# Reads the simple tables of a reStructuredText file. Each table is a list of
# rows, and each row a dict from column heading to text. A line whose first
# column is blank continues the row above, as in the format itself.
proc read_tables {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel

  set rules {}
  set index 0
  foreach line $lines {
    if {[regexp {^=+( +=+)+\s*$} $line]} {
      lappend rules $index
    }
    incr index
  }

  # A table with headings has three rules, one without has two
  set tables {}
  while {[llength $rules] >= 2} {
    lassign $rules top middle bottom
    if {[string trim [lindex $lines [expr {$middle + 1}]]] eq "" || $bottom eq ""} {
      set rules [lrange $rules 2 end]
      continue
    }
    set rules [lrange $rules 3 end]
    set starts [lmap span [regexp -all -indices -inline {=+} [lindex $lines $top]] {lindex $span 0}]
    set headings [lmap cell [split_cells [lindex $lines [expr {$top + 1}]] $starts] {string trim $cell}]

    set rows {}
    for {set index [expr {$middle + 1}]} {$index < $bottom} {incr index} {
      set line [lindex $lines $index]
      if {[string trim $line] eq ""} continue
      set cells [split_cells $line $starts]
      if {[string trim [lindex $cells 0]] eq "" && [llength $rows]} {
        set row [lindex $rows end]
        foreach heading $headings cell $cells {
          set text [string trim $cell]
          if {$text ne ""} {
            dict set row $heading [string trim "[dict get $row $heading] $text"]
          }
        }
        lset rows end $row
      } else {
        set row {}
        foreach heading $headings cell $cells {
          dict set row $heading [string trim $cell]
        }
        lappend rows $row
      }
    }
    lappend tables $rows
  }
  return $tables
}

proc split_cells {line starts} {
  set cells {}
  set count [llength $starts]
  for {set column 0} {$column < $count} {incr column} {
    set first [lindex $starts $column]
    set last  [expr {$column + 1 < $count ? [lindex $starts [expr {$column + 1}]] - 1 : "end"}]
    lappend cells [string range $line $first $last]
  }
  return $cells
}

proc number {text} {
  return [string map {, ""} $text]
}

set tables [read_tables $table_file]

# Layer limits
set limits {}
foreach rows $tables {
  if {![dict exists [lindex $rows 0] Layer] || ![dict exists [lindex $rows 0] "Longest hop (um)"]} continue
  foreach row $rows {
    dict set limits [dict get $row Layer] [number [dict get $row "Longest hop (um)"]]
  }
}
if {![dict size $limits]} {
  error "bus table: $table_file has no table of layers and their longest hop"
}

# Hops, in table order. Consecutive hops of one bus share a register stage.
set buses {}
foreach rows $tables {
  set first [lindex $rows 0]
  if {![dict exists $first Bus] || ![dict exists $first From] || ![dict exists $first To]} continue
  foreach row $rows {
    set bus [dict get $row Bus]
    set hop [dict create from [string map {`` ""} [dict get $row From]] to [string map {`` ""} [dict get $row To]] \
               plan [number [dict get $row "Plan (um)"]] layers [dict get $row Layers]]
    if {![dict exists $buses $bus]} {
      if {![regexp {^(?:(\d+) x )?(\d+)$} [number [dict get $row Width]] -> copies width]} {
        error "bus table: $bus has no width"
      }
      if {$copies eq ""} {
        set copies 1
      }
      dict set buses $bus [dict create width [expr {$copies * $width}] hops [list $hop]]
    } else {
      set hops [dict get $buses $bus hops]
      if {[dict get [lindex $hops end] to] ne [dict get $hop from]} {
        error "bus table: hop [expr {[llength $hops] + 1}] of $bus starts at [dict get $hop from],\
               not where the hop before ends"
      }
      dict set buses $bus hops [lappend hops $hop]
    }
  }
}
if {![dict size $buses]} {
  error "bus table: $table_file lists no bus"
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Registers, latches, clock gates and macros end a trace. Only the first
# three count as registers.
set stop_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "BLOCK"} {
      dict set stop_masters [$master getName] block
    } elseif {[regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} {
      dict set stop_masters [$master getName] register
    }
  }
}

proc stops {inst} {
  return [dict exists $::stop_masters [[$inst getMaster] getName]]
}

proc register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[dict exists $::stop_masters $master] && [dict get $::stop_masters $master] eq "register"}]
}

proc clean {name} {
  return [string map {\\ ""} $name]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set candidates {}
foreach inst [$block getInsts] {
  if {[stops $inst]} {
    dict set candidates [clean [$inst getName]] $inst
  }
}

# -----------------------------------------------------------------------------
# Register stages
# -----------------------------------------------------------------------------
# A pattern that begins with u_ names an RTL register, such as
# u_request.group_req_x, and matches the flops of all its bits and every
# register below it. INST/PIN names a pin of an engine or macro, and any
# other pattern a top port. A register is reached at its data input, never at
# its scan or clock pins.
set where {}
set found_before {}

proc glob_of {pattern} {
  return [string map {[ \\[ ] \\]} $pattern]
}

proc matches {glob prefix name} {
  if {![string equal -length [string length $prefix] $prefix $name]} {
    return 0
  }
  foreach tail {"" {\[*} {.*} {$*}} {
    if {[string match $glob$tail $name]} {
      return 1
    }
  }
  return 0
}

proc instances {pattern} {
  regexp {^[^*?]*} $pattern prefix
  set glob [glob_of $pattern]
  set found {}
  dict for {name inst} $::candidates {
    if {[matches $glob $prefix $name]} {
      lappend found $name $inst
    }
  }
  return $found
}

proc endpoints {pattern role} {
  global where found_before
  if {[dict exists $found_before "$role $pattern"]} {
    return [dict get $found_before "$role $pattern"]
  }
  set found {}
  if {[regexp {^([^/]+)/(.+)$} $pattern -> inst_pattern pin_pattern]} {
    set pin_glob [glob_of $pin_pattern]
    set wanted [expr {$role eq "source" ? "OUTPUT" : "INPUT"}]
    foreach {name inst} [instances $inst_pattern] {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match $pin_glob $pin] || [$iterm getIoType] ne $wanted} continue
        dict set where "$name/$pin" [center [$iterm getBBox]]
        lappend found "$name/$pin"
      }
    }
  } elseif {[string match u_* $pattern]} {
    foreach {name inst} [instances $pattern] {
      if {![register $inst]} continue
      dict set where $name [center [$inst getBBox]]
      lappend found $name
    }
  } else {
    set glob [glob_of $pattern]
    set wanted [expr {$role eq "source" ? "INPUT" : "OUTPUT"}]
    foreach bterm [$::block getBTerms] {
      if {![string match $glob [$bterm getName]] || [$bterm getIoType] ne $wanted} continue
      dict set where "port:[$bterm getName]" [center [$bterm getBBox]]
      lappend found "port:[$bterm getName]"
    }
  }
  dict set found_before "$role $pattern" $found
  return $found
}

proc data_pin {iterm} {
  return [expr {[lsearch -exact {CLK SE SI} [[$iterm getMTerm] getName]] < 0}]
}

proc signal {iterm} {
  return [expr {[lsearch -exact {POWER GROUND} [$iterm getSigType]] < 0}]
}

# -----------------------------------------------------------------------------
# Traces
# -----------------------------------------------------------------------------
# A trace follows a signal through buffers and logic until it meets a
# register, a macro or a port, and returns the names of what it met: the
# register, the pin, or port:NAME.
set trace_limit 200000

proc start_nets {key role} {
  if {[string match port:* $key]} {
    return [list [[$::block findBTerm [string range $key 5 end]] getNet]]
  }
  if {[regexp {^(.+)/([^/]+)$} $key -> name pin]} {
    return [list [[[dict get $::candidates $name] findITerm $pin] getNet]]
  }
  set nets {}
  foreach iterm [[dict get $::candidates $key] getITerms] {
    if {![signal $iterm] || [$iterm getNet] eq "NULL"} continue
    set io [$iterm getIoType]
    if {($role eq "source" && $io eq "OUTPUT") || ($role eq "sink" && $io eq "INPUT" && [data_pin $iterm])} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc trace {key direction} {
  set role  [expr {$direction eq "forward" ? "source" : "sink"}]
  set queue [start_nets $key $role]
  set seen  {}
  set met   {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    if {[dict size $seen] > $::trace_limit} {
      error "trace from $key passes more than $::trace_limit nets"
    }

    foreach bterm [$net getBTerms] {
      set io [$bterm getIoType]
      if {($direction eq "forward" && $io eq "OUTPUT") || ($direction eq "backward" && $io eq "INPUT")} {
        lappend met "port:[$bterm getName]"
      }
    }

    foreach iterm [$net getITerms] {
      set io [$iterm getIoType]
      if {$direction eq "forward" ? $io ne "INPUT" : $io ne "OUTPUT"} continue
      set inst [$iterm getInst]
      set name [clean [$inst getName]]
      if {[stops $inst]} {
        lappend met "$name/[[$iterm getMTerm] getName]"
        if {[register $inst] && ($direction eq "backward" || [data_pin $iterm])} {
          lappend met $name
        }
        continue
      }
      set next [expr {$direction eq "forward" ? "OUTPUT" : "INPUT"}]
      foreach other [$inst getITerms] {
        if {[$other getIoType] eq $next && [signal $other]} {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return $met
}

proc distance {from to} {
  lassign [dict get $::where $from] x0 y0
  lassign [dict get $::where $to] x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Pairs of a hop as a dict from source to its sinks. The trace starts from
# the smaller side.
proc pairs {sources sinks} {
  set pairs {}
  if {[llength $sources] <= [llength $sinks]} {
    set wanted {}
    foreach key $sinks {
      dict set wanted $key 1
    }
    foreach source $sources {
      foreach met [lsort -unique [trace $source forward]] {
        if {[dict exists $wanted $met]} {
          dict lappend pairs $source $met
        }
      }
    }
  } else {
    set wanted {}
    foreach key $sources {
      dict set wanted $key 1
    }
    foreach sink $sinks {
      foreach met [lsort -unique [trace $sink backward]] {
        if {[dict exists $wanted $met]} {
          dict lappend pairs $met $sink
        }
      }
    }
  }
  return $pairs
}

# -----------------------------------------------------------------------------
# Buses
# -----------------------------------------------------------------------------
dict for {bus entry} $buses {
  set hops  [dict get $entry hops]
  set count [llength $hops]

  # Register stages, each pattern on its own
  set stages  {}
  set missing {}
  for {set index 0} {$index <= $count} {incr index} {
    set text  [dict get [lindex $hops [expr {min($index, $count - 1)}]] [expr {$index < $count ? "from" : "to"}]]
    set roles [expr {$index == 0 ? "source" : $index == $count ? "sink" : "source sink"}]
    set stage {}
    foreach pattern $text {
      set found {}
      foreach role $roles {
        set found [concat $found [endpoints $pattern $role]]
      }
      if {![llength $found]} {
        lappend missing $pattern
      }
      set stage [concat $stage $found]
    }
    lappend stages [lsort -unique $stage]
  }
  if {[llength $missing]} {
    fail $bus "no register or pin matches [join $missing {, }]"
    incr unmatched
    continue
  }

  # Connections of every hop, then only the stages on a whole path
  set links {}
  for {set index 0} {$index < $count} {incr index} {
    lappend links [pairs [lindex $stages $index] [lindex $stages [expr {$index + 1}]]]
  }
  set kept [list [lsort -unique [dict keys [lindex $links 0]]]]
  for {set index 0} {$index < $count} {incr index} {
    set next {}
    foreach source [lindex $kept $index] {
      if {[dict exists [lindex $links $index] $source]} {
        set next [concat $next [dict get [lindex $links $index] $source]]
      }
    }
    lappend kept [lsort -unique $next]
  }
  set broken [lsearch -exact [lmap stage $kept {llength $stage}] 0]
  if {$broken >= 0} {
    set hop [lindex $hops [expr {max($broken - 1, 0)}]]
    fail $bus "not found: nothing connects [dict get $hop from] to [dict get $hop to]"
    continue
  }
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set later [lindex $kept [expr {$index + 1}]]
    set keep {}
    foreach source [lindex $kept $index] {
      if {![dict exists [lindex $links $index] $source]} continue
      foreach sink [dict get [lindex $links $index] $source] {
        if {[lsearch -sorted -exact $later $sink] >= 0} {
          lappend keep $source
          break
        }
      }
    }
    lset kept $index $keep
  }
  set bits [llength [lindex $kept 1]]
  if {$bits < [dict get $entry width]} {
    fail $bus "$bits bits reach [dict get [lindex $hops 0] to], fewer than the width of [dict get $entry width]"
    continue
  }

  # Worst bit of each hop against the limit of its slowest layer
  set lengths {}
  set plans   {}
  set caps    {}
  set over    {}
  for {set index 0} {$index < $count} {incr index} {
    set hop   [lindex $hops $index]
    set later [lindex $kept [expr {$index + 1}]]
    set worst 0.0
    set worst_pair {}
    foreach source [lindex $kept $index] {
      foreach sink [dict get [lindex $links $index] $source] {
        if {[lsearch -sorted -exact $later $sink] < 0} continue
        set length [distance $source $sink]
        if {$length > $worst} {
          set worst $length
          set worst_pair [list $source $sink]
        }
      }
    }

    set limit {}
    foreach layer [split [string map {, " "} [dict get $hop layers]]] {
      if {$layer eq ""} continue
      if {![dict exists $limits $layer]} {
        error "bus table: $bus names layer $layer, which has no limit"
      }
      lappend limit [dict get $limits $layer]
    }
    set limit [tcl::mathfunc::min {*}$limit]

    lappend lengths [format %.0f $worst]
    lappend plans [dict get $hop plan]
    lappend caps $limit
    if {$worst > $limit} {
      lappend over [format "hop %d is %.0f um, over the %s um of %s (%s to %s)" [expr {$index + 1}] \
                      $worst $limit [dict get $hop layers] {*}$worst_pair]
    }
  }

  set summary [format "%4d bits  placed %-15s plan %-15s limit %s" $bits \
                 [join $lengths /] [join $plans /] [join $caps /]]
  if {[llength $over]} {
    fail $bus "$summary: [join $over {; }]"
  } else {
    puts "PASS [format %-18s $bus] $summary"
  }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
# A table none of whose buses is found was read against the wrong design.
if {$unmatched == [dict size $buses]} {
  error "bus_lengths: no bus of $table_file is found in $::env(DEF_FILE)"
}
if {$failures} {
  puts "bus_lengths: $failures of [dict size $buses] buses fail in $::env(DEF_FILE)"
  exit 1
}
puts "bus_lengths: all [dict size $buses] buses of $table_file hold in $::env(DEF_FILE)"
exit 0
