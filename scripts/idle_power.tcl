# -----------------------------------------------------------------------------
# idle_power.tcl
# Standard-cell power of one activity window
# -----------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# -----------------------------------------------------------------------------
# Top netlist from a placed database
# -----------------------------------------------------------------------------
# Given ODB_FILE, the session only writes the top's netlist and the parasitics
# estimated from its placement, and ends. The power session links the engine
# netlist under the top, which a database holds only as an abstract.
if {[info exists ::env(ODB_FILE)]} {
  read_db $::env(ODB_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(TOP_SPEF)
  write_verilog $::env(TOP_NETLIST)
  exit
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
foreach netlist $::env(NETLIST_FILES) {
  read_verilog $netlist
}
link_design $::env(DESIGN)

source $::env(SDC_FILE)

# Top estimates, then the engine's extraction once for each copy
read_spef $::env(TOP_SPEF)
foreach instance $::env(BLOCK_INSTANCES) {
  read_spef -path $instance $::env(BLOCK_SPEF)
}
report_parasitic_annotation

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------
set out $::env(POWER_OUT)

read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF_FILE)
report_activity_annotation > $out.annotation.rpt

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
report_power > $out.power.rpt
report_power -digits 6 -format json > $out.power.json

set standard_cells [get_cells -hierarchical -filter {is_hierarchical == false && is_memory == false} *]
report_power -instances $standard_cells -digits 6 -format json > $out.instances.json
