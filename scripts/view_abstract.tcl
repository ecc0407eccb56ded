# -----------------------------------------------------------------------------
# view_abstract.tcl
# Abstract and timing views of a level read alone
# -----------------------------------------------------------------------------
set design $::env(DESIGN_NAME)
set stem   $::env(VIEW_DIR)/$design
set faults 0

proc fault {text} {
  global faults
  puts "view abstract: $text"
  incr faults
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
read_lef $stem.lef

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "view abstract: $stem.lef has no macro $design"
  exit 1
}
if {[$master getType] ne "BLOCK"} {
  fault "$design is of class [$master getType], not BLOCK"
}

set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
  if {![llength [$mterm getMPins]]} {
    fault "pin [$mterm getName] has no shape"
  }
}
set lef_pins [lsort $lef_pins]
if {[lsort $supplies] ne {VDD VSS}} {
  fault "supply pins are {$supplies}, not VDD and VSS"
}

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "view abstract: %s %.3f x %.3f um, %d signal pins" $design \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [llength $lef_pins]]

# -----------------------------------------------------------------------------
# Timing views
# -----------------------------------------------------------------------------
# Each corner's view must hold one cell of the level's name with exactly the
# abstract's signal pins.
foreach corner $::env(VIEW_CORNERS) {
  set library ${design}_$corner
  if {[catch {read_liberty ${stem}_$corner.lib} message]} {
    fault "${stem}_$corner.lib does not read: $message"
    continue
  }
  set cell [get_lib_cells -quiet $library/$design]
  if {$cell eq ""} {
    fault "${stem}_$corner.lib has no cell $library/$design"
    continue
  }
  set lib_pins [lsort [lmap pin [get_lib_pins $library/$design/*] {get_name $pin}]]
  if {$lib_pins ne $lef_pins} {
    set missing [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
    set extra   [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
    set text "$library: [llength $lib_pins] pins against [llength $lef_pins] in the abstract"
    if {[llength $missing]} {
      append text ", without [lrange $missing 0 4]"
    }
    if {[llength $extra]} {
      append text ", with [lrange $extra 0 4] as well"
    }
    fault $text
  }
  puts "view abstract: $library [llength $lib_pins] pins"
}

if {$faults} {
  puts "view abstract: $design FAIL, $faults faults"
  exit 1
}
puts "view abstract: $design PASS"
