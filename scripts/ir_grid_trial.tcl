# -----------------------------------------------------------------------------
# ir_grid_trial.tcl
# Static drop of the routed top with its grid rebuilt at other strap pitches
# -----------------------------------------------------------------------------
# A trial for the grid, not a sign-off figure. The routed top is read, its
# supply wires are removed, and flow/wallowa/pdn.tcl builds the grid again,
# with the strap pitch of the layers in TRIAL_PITCH changed ("M8 25 M9 25"; an
# empty list rebuilds the grid as it stands). Each net's pair of straps keeps
# its width and stands half a pitch apart. Signal wires are left as they are,
# so new straps may cross them: only the drop is read. Cell powers come from a
# sign-off run's power/instances.tsv, each engine draws TRIAL_ENGINE_MW, and
# every M9 strap is a source, as the top's block pins on M9 are in sign-off.
#
# Inputs (environment): TRIAL_LIBS, TRIAL_ODB, TRIAL_POWERS, TRIAL_ENGINE_MW,
# TRIAL_PITCH, TRIAL_OUT, and TRIAL_DEF (optional: the rebuilt database is
# written there as DEF, for a sign-off power and ir run on the trial grid).
foreach lib $::env(TRIAL_LIBS) {
  read_liberty $lib
}
read_db $::env(TRIAL_ODB)
source [file join [file dirname [info script]] .. flow wallowa final_layers.tcl]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------
set ::trial_pitch $::env(TRIAL_PITCH)
if {[llength $::trial_pitch] % 2} {
  error "TRIAL_PITCH is a list of layer and pitch pairs, not '$::trial_pitch'"
}
foreach {layer pitch} $::trial_pitch {
  if {![string is double -strict $pitch] || $pitch <= 0} {
    error "TRIAL_PITCH: '$pitch' is no pitch for $layer"
  }
}

rename add_pdn_stripe add_pdn_stripe_as_given
proc add_pdn_stripe {args} {
  set layer [lindex $args [expr {[lsearch -exact $args -layer] + 1}]]
  set at [lsearch -exact $::trial_pitch $layer]
  if {$at >= 0 && $at % 2 == 0} {
    set pitch [lindex $::trial_pitch [expr {$at + 1}]]
    set width [lindex $args [expr {[lsearch -exact $args -width] + 1}]]
    foreach {option value} [list -pitch $pitch -spacing [expr {$pitch / 2.0 - $width}] \
                              -offset [expr {$pitch / 4.0}]] {
      set i [lsearch -exact $args $option]
      if {$i < 0} { error "the stripe on $layer has no $option to change" }
      lset args [expr {$i + 1}] $value
    }
    puts "trial: $layer straps every $pitch um"
  }
  add_pdn_stripe_as_given {*}$args
}

foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $wire
  }
}
source [file join [file dirname [info script]] .. flow wallowa pdn.tcl]
pdngen
if {[info exists ::env(TRIAL_DEF)] && $::env(TRIAL_DEF) ne ""} {
  write_def $::env(TRIAL_DEF)
}

# -----------------------------------------------------------------------------
# Powers
# -----------------------------------------------------------------------------
set stream [open $::env(TRIAL_POWERS)]
set header [split [gets $stream] \t]
set instance_column [lsearch -exact $header instance]
set power_column [lsearch -regexp $header {^total}]
if {$instance_column < 0 || $power_column < 0} {
  error "$::env(TRIAL_POWERS) has no instance and total columns: $header"
}
set count 0
set total 0.0
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields $instance_column]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set watts [lindex $fields $power_column]
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
  incr count
}
close $stream
if {$count == 0} {
  error "no instance of $::env(TRIAL_POWERS) is in the database"
}
set engines [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] u_engine*]
foreach name $engines {
  set_pdnsim_inst_power -inst $name -power [expr {$::env(TRIAL_ENGINE_MW) / 1000.0}]
}
puts [format "trial: %d cell powers, %.1f mW, and %d engines at %s mW" $count \
        [expr {$total * 1000.0}] [llength $engines] $::env(TRIAL_ENGINE_MW)]

# -----------------------------------------------------------------------------
# Drop
# -----------------------------------------------------------------------------
foreach name {VDD VSS} {
  analyze_power_grid -net $name -source_type FULL \
    -voltage_file $::env(TRIAL_OUT)/$name.voltage.csv
}
