# -----------------------------------------------------------------------------
# place_repair.tcl
# Top level setup repair after global placement
# -----------------------------------------------------------------------------
source $::env(DESIGN_DIR)/place_gates.tcl
source $::env(DESIGN_DIR)/../common/place_repair.tcl
