# -----------------------------------------------------------------------------
# eco_extract.tcl
# Routed top extracted in OpenROAD for the ECO
# -----------------------------------------------------------------------------
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The platform gives its via resistances to the estimates alone (kohm), and
# the technology holds none, so they are set on the cut layers in ohm.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $channel] \n]
close $channel
set vias 0
foreach line $rc_lines {
  if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} continue
  [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
  incr vias
}
if {!$vias} {
  error "eco_extract: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
