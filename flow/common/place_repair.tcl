# -----------------------------------------------------------------------------
# place_repair.tcl
# Setup repair after global placement
# -----------------------------------------------------------------------------
# The stock flow repairs setup only after the clock tree. Repairing here, with
# ideal clocks, hands the tree a placement whose paths already meet, and leaves
# in the placed report only what the logic or the floorplan causes.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
