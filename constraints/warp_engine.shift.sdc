# -----------------------------------------------------------------------------
# warp_engine.shift.sdc
# Warp engine constraints, scan shift mode
# -----------------------------------------------------------------------------
set sdc_mode     shift
set clock_period 5000

source [file join [file dirname [info script]] warp_engine.sdc]
