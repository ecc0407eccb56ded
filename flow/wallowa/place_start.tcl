# -----------------------------------------------------------------------------
# place_start.tcl
# Gate latency and regions before global placement
# -----------------------------------------------------------------------------
source $::env(DESIGN_DIR)/place_gates.tcl
source $::env(DESIGN_DIR)/place_regions.tcl
